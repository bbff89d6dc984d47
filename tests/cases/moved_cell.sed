# the first placed cell of the routed DEF moved to the west edge of the die
0,/+ PLACED ( [0-9]* / s/+ PLACED ( [0-9]* /+ PLACED ( 0 /
