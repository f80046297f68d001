Clock tree trials on one placed database
========================================

To choose the clock tree's recipe we built the tree again and again on one placed database (first the detailed placement
of the clean-checkout run of 0fded03, then that of the new netlist below), each time with the project's hooks
``cts_prepare.tcl`` and ``cts_finish.tcl`` up to the point where the SDC is read again, and stopped before timing
repair. Each trial ran on 3 to 6 threads and took about four minutes. The figures are the flow's own, at the slow corner
for setup and the fast one for hold, with placement parasitics.

Faults found on the way
-----------------------

The first trials put the SRAM clock pins back on their nets, but the chain buffers that should drive the far banks
were inserted with no load, and the SRAM pins were left on the bare gate outputs::

    [WARNING STA-0363] pin 'releases.crossbar.channel\\[0\\].bank\\[0\\].ram.sram/clk' not found.
    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified

Instance names in the database already carry their escapes, and the script escaped them again. The flow's own log
check stopped the first full run on these lines. The script now takes the pins from the database objects and stops
with an error when a pin is not found.

With the SRAMs fixed, the worst setup endpoints were the ``SE`` pins of scan flops and clock gates, at -485 ps.
The SDC left ``scan_enable`` free in ``func``, so it was timed as a functional input with 40% of the core period,
fanning out to 11,000 flops. Both sign-off modes now hold it by case analysis (0 in ``func``, 1 in ``shift``), and the
flow runs in a mode of its own, ``flow``, where the test pins are free for hold repair on the shift paths and their
setup is not timed.

Neither ``-delay_buffer_derate 0`` nor ``cts::set_delay_buffer_derate 0`` in the hook had any effect, and the tree
builder still inserted 315 delay buffers. With ``-no_insertion_delay`` it inserted none.

Results
-------

Every trial below had the corrected SRAM chains and the ``flow`` SDC. "Root" moves every clock gate on a port's net to
the clock entry on the north edge, and "root, banks stay" leaves the sixteen bank gates, which clock only their SRAM,
beside it.

.. list-table::
   :header-rows: 1

   * - Gate placement
     - Latency balancing
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Clock buffers
   * - as placed
     - off (``-no_insertion_delay``)
     - -386.3
     - -48,393
     - -372.4
     - 2,827
   * - as placed
     - on
     - -275.6
     - -29,698
     - -216.2
     - 3,149
   * - root
     - off
     - -369.6
     - -45,275
     - -337.9
     - 2,868
   * - root
     - on
     - -611.1
     - -58,020
     - -635.9
     - 3,201
   * - root, banks stay
     - off
     - -355.6
     - -40,983
     - -342.4
     - 2,816
   * - root, banks stay
     - on
     - -276.1
     - -40,236
     - -228.4
     - 3,139

On one trial without balancing, 7,198 endpoints missed hold: 4,726 scan inputs, 1,483 data inputs and about a
thousand SRAM inputs. 811 missed setup, of which 200 were clock gate enables and 607 data inputs.

Diagnosis
---------

The longest clock paths ran through two gates in series: a gate of the RTL, a whole tree under it, a gate that
synthesis had inferred from a register enable, and a second tree (667 ps to ``engine.pipeline.bitmap_h1``). The
inferred gate's clock pin sits at a leaf of the first tree while the registers that compute its enable sit at the
leaves of the second, so its enable loses the depth of a whole tree. These enables are most of the setup misses that
remain.

With the bank gates at the root, each bank SRAM hangs at the end of a chain of up to five buffers across the bank
field and is clocked after the registers that launch its inputs, which is the opposite of what the SRAM inputs need.
Left beside their banks, the bank gates clock the SRAMs ahead of those registers.

The scan chains were stitched by location alone, so neighbours in a chain often belong to different gated branches,
and the skew between branches became hold misses on the scan inputs.

Fixes
-----

- Synthesis infers clock gates only on the free-running clocks. Registers behind a gate of the RTL keep their enable as
  a multiplexer.
- The scan chains are ordered by clock branch inside each stripe.
- ``scan_enable`` and ``test_mode`` are held by case analysis in both sign-off modes, as above.

Second round, on the new netlist
--------------------------------

With these fixes the flow was run again from synthesis (54,947 cells, 106 clock gates against 336 before), and placed
with +2.6 ps of setup slack and no violation on ideal clocks. The first tree on it, with the root-level gates at the
clock entry and balancing on, went into repair with 2,386 failing endpoints::

    0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -407.427 | -222986.5 | -652836.6 | 2386 | engine.parking.pointer\[6\]\[2\]$_DFFE_PP_/D

Now that the pipeline's registers all hang on one gate of the RTL, that gate's tree runs from the north edge down the
whole hub column, and the latency reached 843 ps at ``engine.pipeline.valid_bits``. That run was stopped, and three
more trials were made on its placed database.

.. list-table::
   :header-rows: 1

   * - Gate placement
     - Latency balancing
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Clock buffers
     - Latency (ps)
   * - as placed
     - on
     - -196.9
     - -23,303
     - -171.0
     - 2,490
     - 163 to 647
   * - as placed
     - off
     - -247.3
     - -19,712
     - -131.8
     - 2,414
     - 114 to 525
   * - root, banks stay
     - off
     - -564.2
     - -751,767
     - -509.0
     - 2,374
     - not read
   * - root, banks stay
     - on
     - -407.4
     - -222,987
     - not read
     - not read
     - 181 to 843

Moving the gates to the clock entry costs far more timing than it saves in the ungated tree, so the gates stay where
placement puts them, beside their registers. With balancing on, the builder gives each bank's gate, which has no sink
while the tree is built, the largest latency of all (647 ps at ``channel[0].bank[2]``), so the bank SRAMs are clocked
after the registers that feed them. The tree is therefore built without balancing (``-no_insertion_delay``), which also
gives the lower TNS and hold miss, and the remaining setup misses are mainly the enables of the release engine's
entry gates, which repair has to speed up.

These trials ran no repair, routing or extraction, so the next full run gives the figures that count (First full run and
the frozen outline).
