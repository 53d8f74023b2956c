place_adder_map: synthesis with the platform's adder map
=========================================================

The first synthesis of the full design used the platform's stock adder map, which maps every adder to chains of ``FAx1`` and ``HAxp5`` cells.
Before placement the 32-bit statistics counters of ``csr_bank`` were 337 ps short of the 888 ps core_clk period at SS.

Cause and fix
-------------

A 32-bit ripple chain of full adders is about 30 cells deep at SS, twice the depth that one core_clk stage allows.
We set ``ADDER_MAP_FILE`` empty in ``flow/config.mk``, so that Yosys builds the adders from plain gates and ABC maps them for delay.
The worst path before placement then moved to the receive path and was 25 ps short.

.. list-table::
   :header-rows: 1

   * - Setting
     - Worst core_clk slack before placement
   * - stock adder map
     - -337 ps
   * - ``ADDER_MAP_FILE`` empty
     - -25 ps

The run was not carried on to placement.
