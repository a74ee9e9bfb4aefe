# lde_engine clock tree, before the tree is built

# Clock wires
# The platform estimates clock wires at the signal average (51 ohm/um); the tree routes on M5
set_wire_rc -clock -layer M5
