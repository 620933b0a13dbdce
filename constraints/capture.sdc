# Scan capture mode

source constraints/tester.sdc

# Capture holds test_mode high, which takes the resets straight from rst_n, and the scan enable on
# spi_cs_n low, so the flops take their functional inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports spi_cs_n]
