# a derated model whose first clock-to-output delay is 0.001 ps longer, in the first entry of its cell_rise table
/timing_type : rising_edge;/{
  :table
  n
  /cell_rise(/!b table
  n
  s/values("\([0-9]*\.[0-9]*\)/values("\11/
  :rest
  n
  b rest
}
