Port skew sharing trial
=======================

Run M3's final database held 2,468 port skew buffers (180 um2, 0.42% of the core) on 808 port registers, each
register with a chain of its own. Read by tracing each chain back to the clock net it hangs from, those registers
sat on 94 nets, most in groups of 6 to 21 registers that wanted the same number of buffers (for example 17
registers of ``link0``'s gated clock with three each). flow/port_skew.tcl since 7f2dcc1 lets the registers of one net
that want the same count, up to eight within 10 um of the first, share one chain placed at their centre.

The trial read run M2's tree-stage database (4_1_cts.odb, cce305a), took its 2,468 port skew buffers out, joining
each register back to the net above its chain, and ran the new step on it in an STA session of its own at
7f2dcc1's flow (``make run`` with a script of its own, not committed). Arrivals are the step's own at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run M2's tree stage
     - Shared chains
   * - early port registers of ``core_clk``
     - 801
     - 866
   * - buffers, both clocks
     - 2,468
     - 581 (167 chains)
   * - ``core_clk`` port registers after the step, against the mean
     - -74.1 to +99.9 ps
     - -77.9 to +113.1 ps
   * - beyond the 36 ps target after the step
     - 5
     - 2

The two registers left outside the target are the same kind in both: ``core_reset_first_n``, which reaches the
eight-buffer limit, and L4's late ``bitmap_result[42]``. The trial's removal put the ten registers that run M2's late
step had moved onto their new nets, so the late step moved none; its code is unchanged. The 1,887 buffers saved are
about 138 um2 (0.32% of the core). In the flow itself the step of 7f2dcc1 stopped run N's tree stage, because the
flow sources its hooks inside a procedure and the step read its cluster sizes as globals ("can't read
"::cluster_size": no such variable"). f666939 passes them as arguments, and the trial again, with the step sourced
inside a procedure, gave the same 581 buffers. Not checked by this trial: routing and extraction of the shared chains, whose last
buffer drives up to eight clock pins, which the next layout run shows.
