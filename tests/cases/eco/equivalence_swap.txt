# Refusal case of make equivalence-function-eco-layout: one cell of the
# functional ECO's new logic, in the group-started logic of the coordinator,
# takes the complement of its function (an XNOR becomes an XOR with the same
# pins). The equivalence of the ECO layout's netlist with the patched
# synthesis must not pass on it.
# instance   cell in the layout   cell swapped in
eco_cell_16 XNOR2x2_ASAP7_75t_R XOR2x2_ASAP7_75t_R
