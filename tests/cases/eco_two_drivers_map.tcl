# Bad map for the ECO stage's self-test: the inverter's output joins a net that a
# repair buffer of the base already drives.

spare_wire {
    spare_c15_inv_1    A    _06681_
    spare_c15_inv_1    Y    net1728
}
