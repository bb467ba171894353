# laypnr's timer gives a path from an input port to an output port no pessimism credit between the two
# port delays, which count from the same register's clock pin, so it reads the win path through the
# middle switch about 35 ps later than sign-off does. Its repair then stops at that path. With
# -close_reachable it goes on to close the ends that are within reach. The setting is kept in the
# database, so the repair at global route takes it too.
set_opt_config -close_reachable 1
