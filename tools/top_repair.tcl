# Setup repair changes a few cells at a time, so that it leaves the link chains as they are spaced. Hold
# repair is capped at 2% of the cells, because the hold misses at the tile pins follow the tiles' clock
# pins, whose views decide how early and late the drops switch. The cap only warns when it is reached.
repair_timing_helper -setup -few_cells
repair_timing_helper -hold -max_buffer_percent 2 -warn_on_max_buffer_count
