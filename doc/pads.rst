Anticosti-MCB pad ring
======================

Anticosti-MCB has 80 pads in one ring: 42 signal pads, 10 core VDD, 10 core VSS,
9 I/O VDD and 9 I/O VSS. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``, and the supply pads are ``sg13g2_IOPadVdd``,
``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``. Every pad
is 80 um wide and 180 um deep, each corner cell is 180 um square, and each pad
has a 70 um bond pad outside it. The ring is built by the floorplan script from
the order given here, and the die size follows from the core that it encloses.

Die and core
------------

The core holds the four lanes in two rows and two columns, with a vertical
spine between the columns and a horizontal band between the rows. All sizes are
whole placement sites (0.48 um) across and whole rows (3.78 um) upward, so each
minimum below is rounded up to the next site or row.

.. list-table::
   :header-rows: 1

   * - Item
     - Across (um)
     - Upward (um)
   * - lane ``corr_lane``, from its abstract
     - 860.16
     - 1217.16
   * - spine between the lane columns (at least 440)
     - 440.16
     -
   * - band between the lane rows (at least 300)
     -
     - 302.40
   * - core margin on each side (at least 20)
     - 20.16
     - 22.68
   * - core: two lanes, spine or band, two margins
     - 2200.80
     - 2782.08

The lane's pins lie 743 to 1084 um up its east edge, in its upper half.
Unmirrored lanes therefore take the south row, and lanes mirrored about the
horizontal axis the north row, so that the pins of every lane face the spine
next to the band. The spine is sized for the wires between the lane
pins and the band, as derived in Anticosti-MCB specification, section
Floorplan.

.. list-table::
   :header-rows: 1

   * - Lane
     - Quadrant
     - Orientation
     - Lower left corner (um)
   * - ``u_lane0``
     - south-west
     - R0
     - (370.56, 374.22)
   * - ``u_lane1``
     - south-east
     - MY
     - (1670.88, 374.22)
   * - ``u_lane2``
     - north-west
     - MX
     - (370.56, 1893.78)
   * - ``u_lane3``
     - north-east
     - R180
     - (1670.88, 1893.78)

The pad rows start 140 um inside the die edge (the seal ring offset of 70 um
and the bond pad of 70 um), so the inner edge of the pads lies 320 um inside
the die edge. A further 30 um, at least, between the pads and the core holds
the core ring (two 8 um rings 3 um apart, 4 um off the core) and its straps to
the supply pads. The core therefore starts at the first site and row beyond
350 um, at (350.40, 351.54) um, and the die is the core with that border on
every side, rounded up to even microns so that each pad row is a whole number
of 1 um filler sites.

.. list-table::
   :header-rows: 1

   * - Item
     - Across (um)
     - Upward (um)
   * - die
     - 2902
     - 3486
   * - core, lower left corner at (350.40, 351.54)
     - 2200.80
     - 2782.08
   * - pad row between the corner cells (die less 2 x 320)
     - 2262
     - 2846

The die is 3.49 mm high, well above the 2.3 mm that the west edge needs for
its 20 pads with a filler between every two of them.

Pad rows
--------

Pads sit at an even pitch along each row, the pitch being the row length
divided by the number of pads and rounded down to a whole micron. The pads are
centred in the row, and every gap between two pads or between a pad and a
corner is filled with I/O filler cells. No two pads abut, because some supply
pads break the kit's rules where they touch another pad.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pads
     - Signal
     - VDD, VSS, IOVDD, IOVSS
     - Pitch (um)
     - Gap between pads (um)
   * - west
     - 20
     - 17
     - 1, 1, 1, 0
     - 142
     - 62
   * - north
     - 22
     - 3
     - 4, 4, 5, 6
     - 102
     - 22
   * - east
     - 17
     - 11
     - 2, 2, 1, 1
     - 167
     - 87
   * - south
     - 21
     - 11
     - 3, 3, 2, 2
     - 107
     - 27

The pad ring's own supply rails (``vdd``, ``vss``, ``iovdd``, ``iovss``) are
joined from pad to pad by abutment through the fillers and corners. The core
ring is strapped to the core-side ``vdd`` and ``vss`` pins of the supply pads.

Order
-----

West edge. The sample clock sits in the middle of the edge, level with the
band, where sample capture lies at the band's west end. It has VSS on one side
and IOVDD on the other, so that no data pad is its neighbour. The L1 sample
pads run north of it and the L2 sample pads south of it, each band from bit 3
of I at the outer end to bit 0 of Q next to the clock, and the edge's VDD pad
is at the south end.

North edge. ``core_clk`` is the easternmost pad, beside the north-east corner,
where the clock trunk starts along the north core margin. ``time_mark`` and
``epoch_strobe`` sit near the middle, above the spine that leads to the epoch
timer at the crossing, between an IOVSS pad and an IOVDD pad. The four VDD
and four VSS pads feed the core ring along the whole edge, one of each in every
quarter of it, and the I/O supplies fill the places between them.

East edge. ``host_clk`` sits at the lower edge of the band, where the host link
lies at the band's east end, between a VSS and a VDD pad. The receive pads are south
of it and the transmit pads north of it. The five transmit outputs have an
IOVSS pad below them and an IOVDD pad above them.

South edge. ``test_mode`` is in the middle of the edge, below the spine, with
``rst_n`` and ``scan_en`` two places to either side, each between core supply
pads. The scan pins of chains 0 and 2, which run through the west lanes, are on
the west half, and those of chains 1 and 3 on the east half, each chain's
input beside its output. Every scan output is within two places of an I/O
supply pad.

Pad list
--------

Pins are numbered counterclockwise from the north end of the west edge, as
seen from above the die. The centre is the pad's centre along its edge, in die
coordinates: y on the west and east edges, x on the north and south edges.

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Centre (um)
     - Signal or supply
     - Instance
     - Cell
   * - 1
     - west
     - 3092
     - ``sample_l1_i[3]``
     - ``u_pad_sample_l1_i_3``
     - ``sg13g2_IOPadIn``
   * - 2
     - west
     - 2950
     - ``sample_l1_i[2]``
     - ``u_pad_sample_l1_i_2``
     - ``sg13g2_IOPadIn``
   * - 3
     - west
     - 2808
     - ``sample_l1_i[1]``
     - ``u_pad_sample_l1_i_1``
     - ``sg13g2_IOPadIn``
   * - 4
     - west
     - 2666
     - ``sample_l1_i[0]``
     - ``u_pad_sample_l1_i_0``
     - ``sg13g2_IOPadIn``
   * - 5
     - west
     - 2524
     - ``sample_l1_q[3]``
     - ``u_pad_sample_l1_q_3``
     - ``sg13g2_IOPadIn``
   * - 6
     - west
     - 2382
     - ``sample_l1_q[2]``
     - ``u_pad_sample_l1_q_2``
     - ``sg13g2_IOPadIn``
   * - 7
     - west
     - 2240
     - ``sample_l1_q[1]``
     - ``u_pad_sample_l1_q_1``
     - ``sg13g2_IOPadIn``
   * - 8
     - west
     - 2098
     - ``sample_l1_q[0]``
     - ``u_pad_sample_l1_q_0``
     - ``sg13g2_IOPadIn``
   * - 9
     - west
     - 1956
     - IOVDD
     - ``u_pad_iovdd_west_0``
     - ``sg13g2_IOPadIOVdd``
   * - 10
     - west
     - 1814
     - ``sample_clk``
     - ``u_pad_sample_clk``
     - ``sg13g2_IOPadIn``
   * - 11
     - west
     - 1672
     - VSS
     - ``u_pad_vss_west_0``
     - ``sg13g2_IOPadVss``
   * - 12
     - west
     - 1530
     - ``sample_l2_q[0]``
     - ``u_pad_sample_l2_q_0``
     - ``sg13g2_IOPadIn``
   * - 13
     - west
     - 1388
     - ``sample_l2_q[1]``
     - ``u_pad_sample_l2_q_1``
     - ``sg13g2_IOPadIn``
   * - 14
     - west
     - 1246
     - ``sample_l2_q[2]``
     - ``u_pad_sample_l2_q_2``
     - ``sg13g2_IOPadIn``
   * - 15
     - west
     - 1104
     - ``sample_l2_q[3]``
     - ``u_pad_sample_l2_q_3``
     - ``sg13g2_IOPadIn``
   * - 16
     - west
     - 962
     - ``sample_l2_i[0]``
     - ``u_pad_sample_l2_i_0``
     - ``sg13g2_IOPadIn``
   * - 17
     - west
     - 820
     - ``sample_l2_i[1]``
     - ``u_pad_sample_l2_i_1``
     - ``sg13g2_IOPadIn``
   * - 18
     - west
     - 678
     - ``sample_l2_i[2]``
     - ``u_pad_sample_l2_i_2``
     - ``sg13g2_IOPadIn``
   * - 19
     - west
     - 536
     - ``sample_l2_i[3]``
     - ``u_pad_sample_l2_i_3``
     - ``sg13g2_IOPadIn``
   * - 20
     - west
     - 394
     - VDD
     - ``u_pad_vdd_west_0``
     - ``sg13g2_IOPadVdd``
   * - 21
     - south
     - 381
     - VSS
     - ``u_pad_vss_south_0``
     - ``sg13g2_IOPadVss``
   * - 22
     - south
     - 488
     - ``scan_in[0]``
     - ``u_pad_scan_in_0``
     - ``sg13g2_IOPadIn``
   * - 23
     - south
     - 595
     - ``scan_out[0]``
     - ``u_pad_scan_out_0``
     - ``sg13g2_IOPadOut16mA``
   * - 24
     - south
     - 702
     - IOVDD
     - ``u_pad_iovdd_south_0``
     - ``sg13g2_IOPadIOVdd``
   * - 25
     - south
     - 809
     - ``scan_in[2]``
     - ``u_pad_scan_in_2``
     - ``sg13g2_IOPadIn``
   * - 26
     - south
     - 916
     - ``scan_out[2]``
     - ``u_pad_scan_out_2``
     - ``sg13g2_IOPadOut16mA``
   * - 27
     - south
     - 1023
     - IOVSS
     - ``u_pad_iovss_south_0``
     - ``sg13g2_IOPadIOVss``
   * - 28
     - south
     - 1130
     - VDD
     - ``u_pad_vdd_south_0``
     - ``sg13g2_IOPadVdd``
   * - 29
     - south
     - 1237
     - ``rst_n``
     - ``u_pad_rst_n``
     - ``sg13g2_IOPadIn``
   * - 30
     - south
     - 1344
     - VSS
     - ``u_pad_vss_south_1``
     - ``sg13g2_IOPadVss``
   * - 31
     - south
     - 1451
     - ``test_mode``
     - ``u_pad_test_mode``
     - ``sg13g2_IOPadIn``
   * - 32
     - south
     - 1558
     - VDD
     - ``u_pad_vdd_south_1``
     - ``sg13g2_IOPadVdd``
   * - 33
     - south
     - 1665
     - ``scan_en``
     - ``u_pad_scan_en``
     - ``sg13g2_IOPadIn``
   * - 34
     - south
     - 1772
     - VSS
     - ``u_pad_vss_south_2``
     - ``sg13g2_IOPadVss``
   * - 35
     - south
     - 1879
     - IOVDD
     - ``u_pad_iovdd_south_1``
     - ``sg13g2_IOPadIOVdd``
   * - 36
     - south
     - 1986
     - ``scan_in[1]``
     - ``u_pad_scan_in_1``
     - ``sg13g2_IOPadIn``
   * - 37
     - south
     - 2093
     - ``scan_out[1]``
     - ``u_pad_scan_out_1``
     - ``sg13g2_IOPadOut16mA``
   * - 38
     - south
     - 2200
     - IOVSS
     - ``u_pad_iovss_south_1``
     - ``sg13g2_IOPadIOVss``
   * - 39
     - south
     - 2307
     - ``scan_in[3]``
     - ``u_pad_scan_in_3``
     - ``sg13g2_IOPadIn``
   * - 40
     - south
     - 2414
     - ``scan_out[3]``
     - ``u_pad_scan_out_3``
     - ``sg13g2_IOPadOut16mA``
   * - 41
     - south
     - 2521
     - VDD
     - ``u_pad_vdd_south_2``
     - ``sg13g2_IOPadVdd``
   * - 42
     - east
     - 407
     - VDD
     - ``u_pad_vdd_east_0``
     - ``sg13g2_IOPadVdd``
   * - 43
     - east
     - 574
     - ``host_rx_data[0]``
     - ``u_pad_host_rx_data_0``
     - ``sg13g2_IOPadIn``
   * - 44
     - east
     - 741
     - ``host_rx_data[1]``
     - ``u_pad_host_rx_data_1``
     - ``sg13g2_IOPadIn``
   * - 45
     - east
     - 908
     - ``host_rx_data[2]``
     - ``u_pad_host_rx_data_2``
     - ``sg13g2_IOPadIn``
   * - 46
     - east
     - 1075
     - ``host_rx_data[3]``
     - ``u_pad_host_rx_data_3``
     - ``sg13g2_IOPadIn``
   * - 47
     - east
     - 1242
     - ``host_rx_frame``
     - ``u_pad_host_rx_frame``
     - ``sg13g2_IOPadIn``
   * - 48
     - east
     - 1409
     - VSS
     - ``u_pad_vss_east_0``
     - ``sg13g2_IOPadVss``
   * - 49
     - east
     - 1576
     - ``host_clk``
     - ``u_pad_host_clk``
     - ``sg13g2_IOPadIn``
   * - 50
     - east
     - 1743
     - VDD
     - ``u_pad_vdd_east_1``
     - ``sg13g2_IOPadVdd``
   * - 51
     - east
     - 1910
     - IOVSS
     - ``u_pad_iovss_east_0``
     - ``sg13g2_IOPadIOVss``
   * - 52
     - east
     - 2077
     - ``host_tx_frame``
     - ``u_pad_host_tx_frame``
     - ``sg13g2_IOPadOut16mA``
   * - 53
     - east
     - 2244
     - ``host_tx_data[0]``
     - ``u_pad_host_tx_data_0``
     - ``sg13g2_IOPadOut16mA``
   * - 54
     - east
     - 2411
     - ``host_tx_data[1]``
     - ``u_pad_host_tx_data_1``
     - ``sg13g2_IOPadOut16mA``
   * - 55
     - east
     - 2578
     - ``host_tx_data[2]``
     - ``u_pad_host_tx_data_2``
     - ``sg13g2_IOPadOut16mA``
   * - 56
     - east
     - 2745
     - ``host_tx_data[3]``
     - ``u_pad_host_tx_data_3``
     - ``sg13g2_IOPadOut16mA``
   * - 57
     - east
     - 2912
     - IOVDD
     - ``u_pad_iovdd_east_0``
     - ``sg13g2_IOPadIOVdd``
   * - 58
     - east
     - 3079
     - VSS
     - ``u_pad_vss_east_1``
     - ``sg13g2_IOPadVss``
   * - 59
     - north
     - 2522
     - ``core_clk``
     - ``u_pad_core_clk``
     - ``sg13g2_IOPadIn``
   * - 60
     - north
     - 2420
     - IOVSS
     - ``u_pad_iovss_north_5``
     - ``sg13g2_IOPadIOVss``
   * - 61
     - north
     - 2318
     - VSS
     - ``u_pad_vss_north_3``
     - ``sg13g2_IOPadVss``
   * - 62
     - north
     - 2216
     - IOVDD
     - ``u_pad_iovdd_north_4``
     - ``sg13g2_IOPadIOVdd``
   * - 63
     - north
     - 2114
     - VDD
     - ``u_pad_vdd_north_3``
     - ``sg13g2_IOPadVdd``
   * - 64
     - north
     - 2012
     - IOVSS
     - ``u_pad_iovss_north_4``
     - ``sg13g2_IOPadIOVss``
   * - 65
     - north
     - 1910
     - VSS
     - ``u_pad_vss_north_2``
     - ``sg13g2_IOPadVss``
   * - 66
     - north
     - 1808
     - IOVDD
     - ``u_pad_iovdd_north_3``
     - ``sg13g2_IOPadIOVdd``
   * - 67
     - north
     - 1706
     - VDD
     - ``u_pad_vdd_north_2``
     - ``sg13g2_IOPadVdd``
   * - 68
     - north
     - 1604
     - IOVSS
     - ``u_pad_iovss_north_3``
     - ``sg13g2_IOPadIOVss``
   * - 69
     - north
     - 1502
     - IOVDD
     - ``u_pad_iovdd_north_2``
     - ``sg13g2_IOPadIOVdd``
   * - 70
     - north
     - 1400
     - ``epoch_strobe``
     - ``u_pad_epoch_strobe``
     - ``sg13g2_IOPadOut16mA``
   * - 71
     - north
     - 1298
     - ``time_mark``
     - ``u_pad_time_mark``
     - ``sg13g2_IOPadIn``
   * - 72
     - north
     - 1196
     - IOVSS
     - ``u_pad_iovss_north_2``
     - ``sg13g2_IOPadIOVss``
   * - 73
     - north
     - 1094
     - VSS
     - ``u_pad_vss_north_1``
     - ``sg13g2_IOPadVss``
   * - 74
     - north
     - 992
     - IOVDD
     - ``u_pad_iovdd_north_1``
     - ``sg13g2_IOPadIOVdd``
   * - 75
     - north
     - 890
     - VDD
     - ``u_pad_vdd_north_1``
     - ``sg13g2_IOPadVdd``
   * - 76
     - north
     - 788
     - IOVSS
     - ``u_pad_iovss_north_1``
     - ``sg13g2_IOPadIOVss``
   * - 77
     - north
     - 686
     - IOVDD
     - ``u_pad_iovdd_north_0``
     - ``sg13g2_IOPadIOVdd``
   * - 78
     - north
     - 584
     - VSS
     - ``u_pad_vss_north_0``
     - ``sg13g2_IOPadVss``
   * - 79
     - north
     - 482
     - IOVSS
     - ``u_pad_iovss_north_0``
     - ``sg13g2_IOPadIOVss``
   * - 80
     - north
     - 380
     - VDD
     - ``u_pad_vdd_north_0``
     - ``sg13g2_IOPadVdd``
