# Bad map for the ECO stage's self-test: the inverter's output joins a net that a
# repair buffer of the base already drives.

spare_wire {
    spare_c16_inv_1    A    net9774
    spare_c16_inv_1    Y    net1728
}
