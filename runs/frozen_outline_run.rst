First run at the frozen outline, to GDS and sign-off
====================================================

This is the first run on the frozen die of 190.08 by 237.6 um (work folders ``build/flow2`` and ``build/flow3``, 8
threads). Both share synthesis, placement and the clock tree, and ``flow3`` is a copy of ``flow2`` after the tree,
routed with the clock on M4 to M7 instead of M5 to M7. Only ``flow3`` went on to GDS and the sign-off run.

Synthesis to global routing
---------------------------

Synthesis gave 54,947 cells, as in the first full run. The floorplan check passed on the placed database with 49.7%
utilization. After the tree and its repair setup was at -0.2 ps and hold at +8.4 ps, but hold repair needed 4,253
buffers here against 534 in the first full run, most of them on scan inputs. Global routing had no overflow in either
copy, and its repair left setup at +0.07 ps and hold at -12.3 ps in ``flow3``.

Detailed routing and the clock's lowest layer
---------------------------------------------

With the clock on M5 to M7 (``flow2``) the router started with 6,741 rect-only faults on M5 and worked them down only
slowly::

    Number of violations = 30156.   (first pass)
    Number of violations = 9898.
    Number of violations = 9076.
    Number of violations = 3540.
    ...
    Number of violations = 798.     (ninth pass, still mostly rect-only on M5)

With the clock on M4 to M7 (``flow3``) the first pass had no rect-only fault at all, and the router got down to 12
faults by its seventh pass. ``flow2`` was stopped and the configuration now routes the clock on M4 to M7. The 12
faults stayed through all 64 passes::

    violation type: Metal Spacing
        srcs: inst:releases.crossbar.channel\[0\].bank\[2\].ram.sram net:releases.crossbar.channel\[0\].bank\[0\].ram.read_data\[0\]
        bbox = (32.8560, 128.1600) - (32.8800, 128.2080) on Layer M4

Each is the bottom data pin (``rd_out[0]``) of a bank against the top edge of the bank below it. The banks of a column
abut, so the pin's access on M4 sits closer to the lower bank's obstruction than M4's spacing allows. The cure is a gap
between stacked banks in the macro placement, which needs a new run from the floorplan.

ECO stage
---------

On extracted parasitics the routed database had +5.2 ps of setup and -13.1 ps of hold at the fast corner on 87
endpoints. Repair inserted only two hold buffers (``RSZ-0064 Unable to repair all hold checks within margin``), and the
incremental detailed routing that followed, in a session of its own, reported::

    Completing 30% with 1013067 violations.

with the flow's layer range loaded or not. That was stopped, and repair in the ECO stage is switched off
(``ECO_REPAIR = 0``) until the cause is found, so the stage reports the timing and passes the routed database on.

The first sign-off run on it failed routing with about 31,000 min-area and corner-spacing faults on every layer::

    fail rules/Min_Area/M2: 20894 in .../routing/violations.txt
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO stage had written its database after extracting parasitics, which dropped the router's patches. It now copies
the database when it changes nothing, and writes it before extraction when it does. The figures below come from the
sign-off run after that fix.

Sign-off
--------

``signoff run signoff/reorder_engine.toml -D flow=build/flow3 -j 8 --record`` at commit e5e3ad4 took 20 minutes and
ended::

    SIGNOFF FAIL reorder_engine (not signed off): 23 passed; failed: rtl, routing, slack, clocks, electrical

Setup passed in both modes at every corner, the DRC deck found nothing, and LVS, IR drop, power, gate simulation,
equivalence with the synthesized netlist, crossings, mutants and coverage passed. The misses::

    fail hold/func/FF: -0.013335 ns (at least 0), releases.spill_unit.queue_slot[0].stored[36]$_DFF_P_/QN to
      releases.release_unit.walker_entry_slot[2].stored[77]$_DFF_P_/SI; 5 of 23784 endpoints miss
    fail port_skew/func/SS/core_clk: 0.14268 ns (at most 0.05555), core_reset_first_n$_DFF_P_/CLK at 0.1958, mean 0.3384
    fail slew/func/TT: 151.37 ps (at most 60), releases.release_unit.walker_entry_slot[1].stored[36]$_DFF_P_/CLK
    fail slew/func/SS: 20 pins over; worst releases.crossbar.channel[1].bank[6].ram_gate.gate/GCLK 0.434 ns (at most 0.32)
    fail rules/Metal_Spacing/M4: 12
    fail registers: 9818 of 10828 registers' next states differ from the RTL

The bank SRAM clock gates drive their SRAM directly over up to 37 um, which is under the 50 um at which the hook adds
a buffer, and an ICGx1 is too weak for it. The core's first reset register sits on the ungated clock near the root, so
it is clocked 143 ps ahead of the mean. The RTL comparison pairs registers by name, and synthesis had merged small
register arrays into wide memories before mapping them, so their flops are named by the wide word.

In the project's own checks on the same views, the scan shift returned the pattern through all eight chains (7 x
1,562 and 99 flops), no control output was unknown after reset, and the layout check passed::

    PASS utilization    51.7% of the core in cells, taps and macros (range 40 to 52%); ... cells 21.5%, taps 0.5%, macros 29.7%
    PASS slvt           6051 of 63806 cells, 9.5% (at most 35%); 7.0% of their area

The first reset check failed, because it judged ``rel_desc`` in every cycle and that bus is unknown until the first
release. The interface now says that a payload is defined only under its valid, and the check judges it so.

Power at TT, from the workload run (sign-off) and from the idle run (``make power-idle``), each with its own activity::

    full load ...: total 90.706 mW, macros 71.361 mW, standard cells 19.345 mW, window 6893 ns
    FAIL power-ratio idle 5.435 mW is 28.1% of full load 19.345 mW (at most 15%)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +7.5 ps
   * - Hold slack, FF
     - -13.3 ps, 5 endpoints
   * - Clock latency and skew, SS
     - 338 ps mean, 256 ps skew
   * - Static IR drop
     - 2.81% (19.6 mV)
   * - Cell area
     - 9,320 um2, 63,806 cells placed
   * - Utilization
     - 51.7%
   * - Router faults, DRC deck faults
     - 12, 0
   * - Power at full load, idle (TT)
     - 90.7 mW and 58.9 mW, of which standard cells 19.3 and 5.4 mW

The ECO stage of this run repaired nothing, and all SRAM figures rest on typical-only views.
