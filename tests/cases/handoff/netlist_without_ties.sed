# Netlist without its tie cells
/^ TIELOx1_ASAP7_75t_[LR] .*;$/d
