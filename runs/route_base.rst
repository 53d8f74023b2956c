route_base: detailed routing and final stage of the base run
============================================================

Detailed routing started again from the global route of :doc:`grt_base`, on 12 threads, and took 1 hour 50 minutes (peak memory 29.7 GB).
The first pass ended with about 21,800 markers, the third optimization pass with about 900, and from the fifth pass on two markers stayed until the router stopped after its 64th::

    [INFO DRT-0199]   Number of violations = 2.
    Total number of vias = 752960.

Both markers are M4 spacing at a macro's top data pin::

    violation type: Metal Spacing
        srcs: net:u_tx_path/read_data\[0\] inst:u_tx_path/u_dsc_intake/u_dq_word1/u_macro
        bbox = (27.7760, 78.1920) - (27.8000, 78.2400) on Layer M4
    violation type: Metal Spacing
        srcs: net:u_rx_path/bitmap_rdata\[0\] inst:u_rx_path/u_xfer_table/u_macro
        bbox = (152.0300, 63.8880) - (152.0540, 63.9360) on Layer M4

In both places two macros were stacked with no gap (``u_dq_word1`` under ``u_dq_word0`` at y = 78.192 um, ``u_xfer_table`` under ``u_bitmap`` at y = 63.888 um), so the pin's access wire met the obstruction of the macro above.
The floorplan script now leaves 0.96 um between stacked macros, inside their row halos; that change was checked at floorplan only and needs the next routed run.

The flow's final report::

    core_clk period_min = 886.53 fmax = 1128.00
    lnk_clk period_min = 969.30 fmax = 1031.67
    worst slack max 1.47
    Percentage drop  : 1.39 %

The IR figure is the flow's own analysis with its default feed, not the sign-off figure.
