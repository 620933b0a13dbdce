# SPI inputs
# The SPI pins are asynchronous to clk. spi_slave samples them through a sync_2ff and acts only on
# synchronized edges, so the pin delay has no clocked meaning. We bound each pin to its first stage
# within one clk period and cut hold.
set spi_inputs [get_ports {spi_sclk spi_cs_n spi_sdio}]
set spi_sync [get_pins u_core.u_spi_slave.u_sync.meta*/D]
set_input_delay -clock clk 0.0 $spi_inputs
set_max_delay -ignore_clock_latency 7.0 -from $spi_inputs -to $spi_sync
set_false_path -hold -from $spi_inputs -to $spi_sync

# SPI data out
# The master samples spi_sdio on its own sclk, about 20 ns after the clk edge that drives it, so no
# clk edge captures it. We bound the data and enable paths to the pin within one clk period and cut
# hold.
set sdio_drivers [get_pins {u_core.u_spi_slave.spi_sdio_out*/CLK u_core.u_spi_slave.spi_sdio_oe*/CLK}]
set_output_delay -clock clk 0.0 [get_ports spi_sdio]
set_max_delay -ignore_clock_latency 7.0 -from $sdio_drivers -to [get_ports spi_sdio]
set_false_path -hold -from $sdio_drivers -to [get_ports spi_sdio]
