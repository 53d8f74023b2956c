signoff_base: sign-off checks on the routed base run
====================================================

With the base run routed and filled (:doc:`route_base`), we ran part of ``signoff run`` on its database and GDS: ``--only slack,clocks`` and ``--only placement,macros,grid,routing,antenna,drc,lvs``.
The other checks (gate-level simulation, equivalence, power, IR and the project checks) did not run on it.

From the slack check (extracted parasitics, every mode and corner)::

    FAIL  slack        31 of 36 items passed, 358 s
      fail setup/func/SS: -0.003277 ns, axi_wready to u_rx_path/u_wr_issue/axi_wdata[250]$_DFF_P_/D; 6 of 51416 endpoints miss
      fail hold/func/FF: -0.001933 ns, g_link[1].u_link/u_rx_fifo/write_word[5]$_DFF_P_/QN to g_link[1].u_link/u_rx_fifo/u_regfile/wdata_in[5]; 5 of 34475 endpoints miss
      fail hold/shift/SS: -0.058386 ns, scan_in[3] to u_tx_path/g_link[1].u_resend_list/g_slot[0].source[12]$_DFF_P_/SI; 5 of 19046 endpoints miss
      fail hold/shift/TT: -0.04548 ns; 4 of 19046 endpoints miss
      fail hold/shift/FF: -0.0413 ns; 8 of 19046 endpoints miss

From the layout checks::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       15 of 15 items passed
    N/A   antenna      the kit has no antenna rules
    FAIL  routing      4 of 5 items passed, 1599 s
      fail rules/Metal_Spacing/M4: 2 ... u_rx_path/u_xfer_table/u_macro and u_rx_path/bitmap_rdata[0] at 152.042 63.912 um,
           u_tx_path/u_dsc_intake/u_dq_word1/u_macro and u_tx_path/read_data[0] at 27.788 78.216 um

Diagnosis
---------

- The setup miss is the 256-bit select of the W skid entry, driven from ``axi_wready`` after its 400 ps budget.
- The func hold miss is at FIFO macro data pins, which the plan says need about 50 ps of hold.
- The shift misses are from ``scan_in`` ports straight into the first flop of a chain; the port keeps its hold check in shift, and the flop sits far from the pin.

All three are few endpoints and small enough for an ECO on the routed database: delay cells on the shift and FIFO endpoints, and a sizing step on the skid select.
That ECO stage is not written yet.
The routing check found the two markers of :doc:`route_base`.
The DRC check (the flow's KLayout deck on the GDS) and the clock check passed::

    PASS  drc          3 of 3 items passed, 2176 s
    PASS  clocks       16 of 16 items passed, 2418 s
    figures: die_area_um2=28842 core_area_um2=28113 cell_area_um2=12293 wire_length_um=4.5149e+05
