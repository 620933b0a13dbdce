# Scan shift mode

source constraints/tester.sdc

# Shift holds test_mode and spi_cs_n high, which hold every band's scan enable high through its
# gate, so every chain runs from its scan-in to its scan-out pin.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports spi_cs_n]
