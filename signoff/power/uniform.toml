# Power under uniform traffic, the run test=uniform of the top's bench, in its window of 1000 cycles
# of 0.888 ns after 200 cycles of warm-up: the run's start-up ends at 116.3 ns, as in test=workload.
[power]
workload = "test=uniform"
from_ns = 294
to_ns = 1181
