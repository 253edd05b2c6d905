0,/ PLACED ( \([0-9]*\) / s// PLACED ( 1\1 /
