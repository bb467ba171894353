# chains 0 and 1 trade their first flops, and chain 2 loses a flop
{
  lines[NR] = $0
  if ($1 == "0") first_zero = $4
  if ($1 == "1") first_one = $4
}

END {
  for (line = 1; line <= NR; line++) {
    split(lines[line], field, " ")
    if (field[1] == "0") {
      field[4] = first_one
    } else if (field[1] == "1") {
      field[4] = first_zero
    } else if (field[1] == "2") {
      field[2]--
      field[3]--
    } else {
      print lines[line]
      continue
    }
    print field[1], field[2], field[3], field[4], field[5]
  }
}
