read_latency: transmit rate against read latency
================================================

*Copy engine specification*, section Throughput and buffers, states how late the memory may answer a read for the throughput figure to hold.
We measured the rate from 50 to 56 core cycles of read latency at 48 phases of the three clocks, with the RTL and bench of release 1.4 (f656428, RTL c4f823b), ``GATHER_DEPTH`` 2.

What was run
------------

A throwaway copy of the bench, kept outside the repository, took the read latency of the loopback phase of ``test=workload`` and a start delay for each clock from plusargs, and ran that phase at a link delay of 12 ``lnk_clk`` cycles alone.
The loopback phase reads in AR order, holds every write response 20 core cycles after its last W beat, and sends eight long transfers in eight queues.
The main phase of ``test=workload`` before it kept the bench's reads of 32 core cycles.

.. code-block:: systemverilog

   begin real ph = 0; if ($value$plusargs("core_phase=%f", ph)) #(ph); end
   forever #(core_period / 2.0) core_tick = ~core_tick;

   initial begin real ph = 0; if ($value$plusargs("lnk_phase=%f", ph)) #(ph); forever #0.5 lnk_tick = ~lnk_tick; end
   initial begin real ph = 0; if ($value$plusargs("ring_phase=%f", ph)) #(ph); forever #5 ring_tick = ~ring_tick; end

   int  delays [1] = '{12};
   if ($value$plusargs("rd_latency=%d", probe_latency)) memory.read_latency = probe_latency;

The copy was built with the command line of ``make bench`` (Verilator 5.046).
The 48 phases are ``core_clk`` delayed by 0 to 0.777 ns in steps of 0.111 against ``lnk_clk`` delayed by 0 to 0.833 ns in steps of 1/6 ns, with ``ring_clk`` delayed by 1.37 ns more at each point, modulo 10 ns.
Each point ran on one thread, about 0.6 s each, four side by side and not pinned to cores, partly beside a sign-off run; the simulation does not depend on the host's timing:

.. code-block:: console

   bench +verilator+seed+1 +test=workload +period_ns=0.888 +rd_latency=53 +core_phase=0.333 +lnk_phase=0.5 +ring_phase=8.77

The figures are the loopback phase's own line, which counts ``lnk_clk`` cycles from the 64th chunk to the 704th::

   loopback at link delay 12: 16.87 lnk_clk cycles per chunk sent, 16.91 received

Figures
-------

.. list-table::
   :header-rows: 1

   * - Read latency (core cycles)
     - Transmit (``lnk_clk`` cycles per chunk)
     - Receive (``lnk_clk`` cycles per chunk)
     - Phases with transmit above 17
   * - 50
     - 16.62 to 16.65
     - 16.65 to 16.68
     - 0 of 48
   * - 51
     - 16.65 to 16.68
     - 16.68 to 16.71
     - 0 of 48
   * - 52
     - 16.72 to 16.75
     - 16.76 to 16.78
     - 0 of 48
   * - 53
     - 16.82 to 16.87
     - 16.85 to 16.91
     - 0 of 48
   * - 54
     - 16.98 to 17.07
     - 17.01 to 17.10
     - 20 of 48
   * - 55
     - 17.18 to 17.30
     - 17.21 to 17.34
     - 48 of 48
   * - 56
     - 17.40 to 17.53
     - 17.44 to 17.56
     - 48 of 48

So the throughput figure holds with reads of up to 53 core cycles, and the specification gives that budget.
Seeds 2 and 3 at 53 and 54 core cycles gave the same figures as seed 1.
Receive falls with transmit, because every link of the bench is looped back to the same engine and its credits pace its own transmitter.

Not checked
-----------

- The loop inside the block of 28 core cycles is 81 less the measured 53; the stages that the specification names come to about 26, and the other 2 were not traced to a stage.
- Link delays of 10, 14 and 16 ``lnk_clk`` cycles, and ``GATHER_DEPTH`` 1 and 4, were not run.
- Reads were answered after a fixed latency in AR order, not with a spread of latencies or out of order.
- The runs are RTL simulations without cell delays, on the bench's loopback links.
