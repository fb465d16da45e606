# Deliberately wrong targets: the bank's pins asked for on the north edge
pin_edge * north
chains 4
