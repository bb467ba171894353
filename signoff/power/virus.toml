# Power in the window of the power virus, the run test=workload of the top's bench (sign-off's power).
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
