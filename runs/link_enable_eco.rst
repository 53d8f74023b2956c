link_enable_eco: LINK_ENABLE as an ECO on release 1.1
======================================================

``make link-enable-eco FLOW_VARIANT=rel11`` took release 1.1's routed ECO database (rel11_eco) to the variant rel11_le.
The patched RTL was synthesized with the flow's settings and compared with rel11's own synthesized netlist register by register.
Two syntheses of the same RTL differ in structure here, so registers are compared by their next-state values over 7,680 patterns and by the registers, ports and macro pins that their cones reach.

.. list-table::
   :header-rows: 1

   * - Registers
     - Change
   * - u_csr_bank cfg_link_enable[3:0], register_select[15]
     - new, made SDFH scan flops on the clock leaf of count_pulse[0]
   * - u_csr_bank ring_rdata[3:0], ring_error
     - next state
   * - u_tx_path/u_link_select eligible[3:0]
     - next state

Their cones (159 gates) were copied in, the 77 gates of the old cones were swept, and the five new flops joined chain 5 after dsc_out[10].
A leaf whose new loads lay more than 10 um away got a buffer beside its driver (24 leaves).
The first pass left the core reset synchronizer driving the new gates directly::

    u_core_reset_sync/rst_n_out$_DFF_P_/QN  7.6 fF  103.0 ps   (1.2 fF, 63.7 ps before)
    worst slack max -10.21   tns max -110.17   (receive gather address_page, link 2)

With the leaf buffers the setup loss went.

The detailed route of a changed block sweeps the whole die in its first passes (19 minutes and 28 GB a pass on r6, and DRT-1231 on the first ECO).
Every net that keeps its wires is held as a special net for the route, with its shapes copied as special wires and its own wire detached, so the router routes only the 3,684 changed and neighbouring nets.
Pin access is written by the placement session, because the router's write-back crashed (signal 11 in dbITerm::setAccessPoint) when it computed pin access with the nets held.
The route took 11 minutes and 15.7 GB and ended with no violation after 7 passes (3,666, 539, 346, 4, 1, 1, 0); check_antennas found none.

.. list-table::
   :header-rows: 1

   * - Session
     - rel11_eco
     - rel11_le
   * - func SS setup (ps)
     - +32.96
     - +27.54
   * - func SS hold (ps)
     - +20.16
     - +19.55
   * - func FF hold (ps)
     - +2.39
     - +2.37
   * - shift FF hold (ps)
     - +2.39
     - +2.37

The scan flush passed on all 16 chains (16,713 flops).
While the stage was written, the routed netlist was also compared with the patched synthesis register by register over the same patterns, and every register matched; that compare is not part of the stage, since sign-off's equivalence check judges it.
On r6 the stage ran up to the placed database; its routes were stopped for memory while release 1.1 was routed and signed off, and r6_le was not finished.
