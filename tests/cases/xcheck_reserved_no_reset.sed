# the reserved flag of every middle switch egress link loses its reset
/reserved <= 1'b0;/d
