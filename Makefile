SHELL := /bin/bash
BUILD := build

.PHONY: all model check signoff clean

all: place-tile

include $(wildcard tools/*.mk)

model:
	$(MAKE) -C model model

check:
	bash scripts/check.sh

clean:
	rm -rf $(BUILD)/*
