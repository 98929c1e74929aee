# The first two-input NAND becomes an AND, which inverts its output.
0,/^ NAND2x1_ASAP7_75t_R /s// AND2x2_ASAP7_75t_R /
