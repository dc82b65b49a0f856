Integration notes
=================

Pictor-NLM is delivered as one flat, routed chip with its pad ring, seal ring and fill.
This document gives what the package and board teams need: the pad list in ring order with
each pad's cell and board timing, and the supplies. The electrical behaviour at the pins is
given in the interface document.

Pad list
--------

Each edge lists its pads in ring order. Pad instances are named ``u_pad_`` followed by the
name in the first column. Board timing is at the pad, with the loads that the sign-off
constraints use (10 pF on every output).

North edge (west to east, 17 pads)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 18 22 20 34

   * - No.
     - Pad
     - Cell
     - Net or port
     - Board timing or use

   * - 1
     - iovdd_n
     - sg13g2_IOPadIOVdd
     - IOVDD
     - Pad-ring supply 3.3 V

   * - 2
     - vss_n0
     - sg13g2_IOPadVss
     - VSS
     - Core ground

   * - 3
     - scan_in_0
     - sg13g2_IOPadIn
     - scan_in[0]
     - Settles 10 ns before clk_main rises (scan)

   * - 4
     - scan_in_1
     - sg13g2_IOPadIn
     - scan_in[1]
     - Settles 10 ns before clk_main rises (scan)

   * - 5
     - scan_in_2
     - sg13g2_IOPadIn
     - scan_in[2]
     - Settles 10 ns before clk_main rises (scan)

   * - 6
     - scan_in_3
     - sg13g2_IOPadIn
     - scan_in[3]
     - Settles 10 ns before clk_main rises (scan)

   * - 7
     - vdd_n0
     - sg13g2_IOPadVdd
     - VDD
     - Core supply 1.2 V

   * - 8
     - test_mode
     - sg13g2_IOPadIn
     - test_mode
     - Static in each mode

   * - 9
     - clk_main
     - sg13g2_IOPadIn
     - clk_main
     - 115.2 MHz; 25 MHz in scan shift

   * - 10
     - scan_en
     - sg13g2_IOPadIn
     - scan_en
     - Static in each mode

   * - 11
     - rst_n
     - sg13g2_IOPadIn
     - rst_n
     - Asynchronous, low for at least 100 ns

   * - 12
     - vss_n1
     - sg13g2_IOPadVss
     - VSS
     - Core ground

   * - 13
     - gsm_strobe
     - sg13g2_IOPadOut16mA
     - gsm_strobe
     - 0 to 12 ns after ho_clk rises, 10 pF

   * - 14
     - umts_strobe
     - sg13g2_IOPadOut16mA
     - umts_strobe
     - 0 to 12 ns after ho_clk rises, 10 pF

   * - 15
     - irq
     - sg13g2_IOPadOut16mA
     - irq
     - 0 to 12 ns after ho_clk rises, 10 pF

   * - 16
     - vdd_n1
     - sg13g2_IOPadVdd
     - VDD
     - Core supply 1.2 V

   * - 17
     - iovss_n
     - sg13g2_IOPadIOVss
     - IOVSS
     - Pad-ring ground

East edge (north to south, 18 pads)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 18 22 20 34

   * - No.
     - Pad
     - Cell
     - Net or port
     - Board timing or use

   * - 18
     - iovss_e
     - sg13g2_IOPadIOVss
     - IOVSS
     - Pad-ring ground

   * - 19
     - vdd_e0
     - sg13g2_IOPadVdd
     - VDD
     - Core supply 1.2 V

   * - 20
     - hi_clk
     - sg13g2_IOPadIn
     - hi_clk
     - 50 MHz, asynchronous to clk_main

   * - 21
     - hi_frame
     - sg13g2_IOPadIn
     - hi_frame
     - Within 2 ns of hi_clk rising

   * - 22
     - hi_data_0
     - sg13g2_IOPadIn
     - hi_data[0]
     - Within 2 ns of hi_clk rising

   * - 23
     - hi_data_1
     - sg13g2_IOPadIn
     - hi_data[1]
     - Within 2 ns of hi_clk rising

   * - 24
     - hi_data_2
     - sg13g2_IOPadIn
     - hi_data[2]
     - Within 2 ns of hi_clk rising

   * - 25
     - hi_data_3
     - sg13g2_IOPadIn
     - hi_data[3]
     - Within 2 ns of hi_clk rising

   * - 26
     - vss_e0
     - sg13g2_IOPadVss
     - VSS
     - Core ground

   * - 27
     - vdd_e1
     - sg13g2_IOPadVdd
     - VDD
     - Core supply 1.2 V

   * - 28
     - ho_clk
     - sg13g2_IOPadOut16mA
     - ho_clk
     - 38.4 MHz, 10 pF

   * - 29
     - ho_frame
     - sg13g2_IOPadOut16mA
     - ho_frame
     - Within 2.5 ns of ho_clk rising, 10 pF

   * - 30
     - ho_data_0
     - sg13g2_IOPadOut16mA
     - ho_data[0]
     - Within 2.5 ns of ho_clk rising, 10 pF; scan out in scan mode

   * - 31
     - ho_data_1
     - sg13g2_IOPadOut16mA
     - ho_data[1]
     - Within 2.5 ns of ho_clk rising, 10 pF; scan out in scan mode

   * - 32
     - ho_data_2
     - sg13g2_IOPadOut16mA
     - ho_data[2]
     - Within 2.5 ns of ho_clk rising, 10 pF; scan out in scan mode

   * - 33
     - ho_data_3
     - sg13g2_IOPadOut16mA
     - ho_data[3]
     - Within 2.5 ns of ho_clk rising, 10 pF; scan out in scan mode

   * - 34
     - vss_e1
     - sg13g2_IOPadVss
     - VSS
     - Core ground

   * - 35
     - iovdd_e
     - sg13g2_IOPadIOVdd
     - IOVDD
     - Pad-ring supply 3.3 V

South edge (west to east, 12 pads)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 18 22 20 34

   * - No.
     - Pad
     - Cell
     - Net or port
     - Board timing or use

   * - 36
     - adc_qp
     - sg13g2_IOPadAnalog
     - adc_qp
     - ADC analog input. No timing

   * - 37
     - adc_qn
     - sg13g2_IOPadAnalog
     - adc_qn
     - ADC analog input. No timing

   * - 38
     - adc_avdd_1
     - sg13g2_IOPadAnalog
     - adc_avdd[1]
     - ADC supply 1.2 V, 9 mA. Never joined to VDD

   * - 39
     - adc_avss_1
     - sg13g2_IOPadAnalog
     - adc_avss[1]
     - ADC ground. Never joined to VSS

   * - 40
     - vdd_s0
     - sg13g2_IOPadVdd
     - VDD
     - Core supply 1.2 V

   * - 41
     - vss_s0
     - sg13g2_IOPadVss
     - VSS
     - Core ground

   * - 42
     - iovdd_s
     - sg13g2_IOPadIOVdd
     - IOVDD
     - Pad-ring supply 3.3 V

   * - 43
     - vdd_s1
     - sg13g2_IOPadVdd
     - VDD
     - Core supply 1.2 V

   * - 44
     - vss_s1
     - sg13g2_IOPadVss
     - VSS
     - Core ground

   * - 45
     - iovss_s
     - sg13g2_IOPadIOVss
     - IOVSS
     - Pad-ring ground

   * - 46
     - vdd_s2
     - sg13g2_IOPadVdd
     - VDD
     - Core supply 1.2 V

   * - 47
     - vss_s2
     - sg13g2_IOPadVss
     - VSS
     - Core ground

West edge (south to north, 12 pads)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 18 22 20 34

   * - No.
     - Pad
     - Cell
     - Net or port
     - Board timing or use

   * - 48
     - adc_ip
     - sg13g2_IOPadAnalog
     - adc_ip
     - ADC analog input. No timing

   * - 49
     - adc_in
     - sg13g2_IOPadAnalog
     - adc_in
     - ADC analog input. No timing

   * - 50
     - adc_avdd_0
     - sg13g2_IOPadAnalog
     - adc_avdd[0]
     - ADC supply 1.2 V, 9 mA. Never joined to VDD

   * - 51
     - adc_avss_0
     - sg13g2_IOPadAnalog
     - adc_avss[0]
     - ADC ground. Never joined to VSS

   * - 52
     - vdd_w0
     - sg13g2_IOPadVdd
     - VDD
     - Core supply 1.2 V

   * - 53
     - vss_w0
     - sg13g2_IOPadVss
     - VSS
     - Core ground

   * - 54
     - iovdd_w
     - sg13g2_IOPadIOVdd
     - IOVDD
     - Pad-ring supply 3.3 V

   * - 55
     - vdd_w1
     - sg13g2_IOPadVdd
     - VDD
     - Core supply 1.2 V

   * - 56
     - vss_w1
     - sg13g2_IOPadVss
     - VSS
     - Core ground

   * - 57
     - iovss_w
     - sg13g2_IOPadIOVss
     - IOVSS
     - Pad-ring ground

   * - 58
     - vdd_w2
     - sg13g2_IOPadVdd
     - VDD
     - Core supply 1.2 V

   * - 59
     - vss_w2
     - sg13g2_IOPadVss
     - VSS
     - Core ground

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Net
     - Pads
     - Voltage
     - Use
   * - VDD, VSS
     - 10 each, at least 2 on every edge
     - 1.2 V
     - Core, SRAMs and the pad cells' core side
   * - IOVDD, IOVSS
     - 4 each, one on every edge
     - 3.3 V
     - Pad ring drivers and receivers
   * - AVDD, AVSS (pins adc_avdd[1:0], adc_avss[1:0])
     - 2 each, beside the south-west corner on the west and south edges
     - 1.2 V
     - ADC alone, 9 mA. Bond both pads of each net. They reach the ADC through analog pad
       cells, so the ring's abutted supplies never touch them. The pins are on the bond
       pads of the layout and its abstract; the netlists have no port for them, as for
       VDD and VSS.

Hand-off views
--------------

``make views`` builds the hand-off set under build/pictor/handoff: GDS with seal ring and
fill, LEF, Liberty at the slow, typical and fast corners, the final netlist, SPEF and the
SDC of each mode, together with the ADC views (abstract, Liberty, behavioral model and the
pins-only GDS) that the chip was closed with.
