shift_gates: shift-mode hold behind the clock gates
===================================================

Sign-off found shift-mode hold misses of up to -58.4 ps at SS on the routed base run (:doc:`signoff_base`), all from ``scan_in`` ports into the first flop of a chain, where the flow's shift-hold pass (:doc:`shift_hold`) had ended at +10.0 ps and the flow's shift views read +6.8 ps at SS.
Each missed flop sits behind a clock gate::

    0.3830 ^ u_tx_path/g_link[1].u_resend_list/g_slot[0].u_record_gate/u_icg/GCLK (ICGx2_ASAP7_75t_SL)
    0.4432 ^ u_tx_path/g_link[1].u_resend_list/g_slot[0].source[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -0.0584   slack (VIOLATED)

Diagnosis
---------

The kit's clock gates carry the delay arc from CLK to GCLK with the condition ``when : "(ENA) + (!ENA * SE)"``.
In shift mode scan_en is held at 1 by case analysis, and OpenSTA then drops the arc, so in the flow's sessions no register behind a clock gate had a clock in shift mode and none of their hold paths was timed.
Sign-off times them, and so do the cells.

Fix
---

flow/scripts/read_libs.tcl writes run-time copies of the sequential libraries without that condition on the delay arcs (ten arcs in each library; the gate's function and its pulse-width checks keep theirs), and the shift-hold pass, the view writer and the ECO stage's timing sessions read them.
The shift-hold pass also gives paths from ``scan_in`` ports a margin of 40 ps, because their budget counts from the mean clock arrival, which moves once the tree is routed.

.. list-table::
   :header-rows: 1

   * - Session on the routed base run
     - Shift hold at SS
   * - flow view, stock libraries
     - +6.8 ps
   * - flow timing, copied libraries, one corner
     - -58.39 ps
   * - sign-off
     - -58.39 ps

With the copies the flow's one-corner sessions agree with sign-off to 0.01 ps in shift mode, and in func mode too (setup -3.28 ps against -3.28 ps).
In run r2 the shift-hold pass saw -73.4 ps before repair and inserted 786 delay cells to reach +10.0 ps, all endpoints behind clock gates included.
