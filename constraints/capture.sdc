# Scan capture mode

source constraints/tester.sdc

# Capture holds test_mode high, which takes the resets straight from rst_n, and spi_cs_n low. Each
# band's scan enable then follows its retime flop, which falls at the last shift edge, so the flops
# take their functional inputs at the capture edge.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports spi_cs_n]
