# Memory BIST mode, with the clocks and pins of the functional mode

source constraints/func.sdc
