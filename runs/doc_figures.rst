doc_figures: receive rate against write-response latency
========================================================

*Copy engine specification*, section Throughput and buffers, states how late the write responses may be for the receive figure to hold.
A link keeps at most 16 bursts waiting for their B responses, so a slow memory stalls the gather ring and then the RX FIFO.
We measured the rate at the points that the sentence rests on, at ``GATHER_DEPTH`` 2 and 4, with the RTL and bench of f6ac9c3.

What was run
------------

The bench's memory model already holds back the responses of writes in an address window by ``late_cycles`` core cycles after the last W beat of the burst.
A throwaway copy of the bench, kept outside the repository, set that window over every address for the main phase of ``test=workload`` and passed ``GATHER_DEPTH`` to the engine from a define.
Its read latency and read order stayed at the bench's values, so reads return after 32 core cycles as in the normal run, and the memory gives at most one B response per cycle, so responses can queue behind each other for a few cycles more.

.. code-block:: systemverilog

   copy_engine #(.GATHER_DEPTH(`PROBE_DEPTH)) dut (

   if ($value$plusargs("b_latency=%d", probe_value)) begin
     late_low = '0;
     late_high = '1;
     late_cycles = probe_value;
   end

The copy was built with the command line of ``make bench`` (Verilator 5.046, ``-DPROBE_DEPTH=2`` or ``4``) and each point ran alone on one pinned core, about 1.5 s each:

.. code-block:: console

   taskset -c 12 obj2/bench +verilator+seed+1 +test=workload +period_ns=0.888 +b_latency=50

The figures are the run's own ``FIGURE`` lines, which count ``lnk_clk`` cycles over the chunks from 1/8 to 7/8 of the phase::

   FIGURE tx_lnk_cycles_per_chunk 16.50
   FIGURE rx_lnk_cycles_per_chunk 16.50

Figures
-------

.. list-table::
   :header-rows: 1

   * - ``GATHER_DEPTH``
     - B after the last W beat (core cycles)
     - Transmit (``lnk_clk`` cycles per chunk)
     - Receive (``lnk_clk`` cycles per chunk)
   * - 2
     - 4 to 8 (bench memory as it is)
     - 16.50
     - 16.50
   * - 2
     - 50
     - 16.50
     - 16.50
   * - 2
     - 55
     - 17.50
     - 17.49
   * - 2
     - 60
     - 18.60
     - 18.61
   * - 4
     - 4 to 8 (bench memory as it is)
     - 16.50
     - 16.50
   * - 4
     - 100
     - 16.50
     - 16.50
   * - 4
     - 110
     - 16.55
     - 16.60
   * - 4
     - 120
     - 17.91
     - 17.77

Transmit and receive fall together, because every link of the bench is looped back to the same engine and a stalled receiver throttles its own transmitter through credits.
At depth 2 the rate holds the target of 17 at 50 core cycles and misses it at 55.
At depth 4 it holds at 100 and 110 and misses at 120.
The two points in the specification (50 at depth 2, 100 at depth 4) gave 16.50 in both directions with seeds 1, 2 and 3 as well.

Not checked
-----------

- The loopback phase that follows in ``test=workload`` kept its own responses of 20 core cycles, so its figures say nothing here.
- Responses of a fixed latency were measured, not a spread of latencies up to the bound.
- Depths 1 and 3 and the far-sender mode were not run.
- The runs are RTL simulations without cell delays, on the bench's loopback links.
