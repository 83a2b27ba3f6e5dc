Serial-data analyzer interface
==============================

This document gives what is seen at the pins, the registers and the host
protocol of the analyzer image. The behaviour behind it is in the
specification.

Top-level ports
---------------

The top level is ``sda_top``. A differential input is one port, the true side
of its pair, with the LVDS25 standard; its complement pin is given in the pin
plan.

======================  =====  =====  ==========  ==========================================
Port                    Dir    Width  Standard    Use
======================  =====  =====  ==========  ==========================================
``clk_ref``             in     1      LVCMOS25    25 MHz board oscillator
``adc_a_dclk``          in     1      LVDS25      ADC A forwarded clock, 250 MHz
``adc_a_data``          in     16     LVDS25      ADC A data, 7:0 even bus, 15:8 odd bus
``adc_a_reset_n``       out    1      LVCMOS25    ADC A reset, low until both PLLs lock
``adc_a_pdn``           out    1      LVCMOS25    ADC A power down
``adc_a_ovr``           in     1      LVCMOS25    ADC A over-range
``adc_b_*``                                       as for ADC A
``spi_sclk``            out    1      LVCMOS33    serial port clock, 5 MHz
``spi_mosi``            out    1      LVCMOS33    serial port data out
``spi_miso``            in     1      LVCMOS33    serial port data in
``spi_cs_n``            out    3      LVCMOS33    0 ADC A, 1 ADC B, 2 synthesizer
``synth_lock``          in     1      LVCMOS33    synthesizer locked
``led``                 out    4      LVCMOS33    status LEDs
``rgmii_txc``           out    1      LVCMOS25    RGMII transmit clock
``rgmii_txd``           out    4      LVCMOS25    RGMII transmit data
``rgmii_tx_ctl``        out    1      LVCMOS25    RGMII transmit control
``rgmii_rxc``           in     1      LVCMOS25    RGMII receive clock
``rgmii_rxd``           in     4      LVCMOS25    RGMII receive data
``rgmii_rx_ctl``        in     1      LVCMOS25    RGMII receive control
``mdc``                 out    1      LVCMOS25    MDIO clock, 2.5 MHz
``mdio``                inout  1      LVCMOS25    MDIO data
``phy_reset_n``         out    1      LVCMOS25    PHY reset, low active
``flash_cs_n``          out    1      LVCMOS33    configuration flash select
``flash_mosi``          out    1      LVCMOS33    configuration flash data out
``flash_miso``          in     1      LVCMOS33    configuration flash data in
======================  =====  =====  ==========  ==========================================

The flash clock leaves through USRMCLK on the dedicated configuration clock pin.

.. include:: interface/pins.rst
.. include:: interface/registers.rst

Register transfer time
----------------------

The capture registers of a channel are reached through a bridge into the
capture clock (125 MHz). The capture side carries out a transfer in the second
capture cycle after it receives it and answers in the third, 24 ns in all. A
transfer takes 6 control cycles (120 ns) from the bus request to the answer
when the bridge is idle, and up to 9 (180 ns) when it directly follows another
transfer to the same channel's capture registers. The host sees this only as
time inside a request, at most 180 ns a word and far inside the bridge time-out
of 1,024 control cycles. Nothing else at the Ethernet level depends on it.

.. include:: interface/formats.rst
.. include:: interface/meetings.rst
