Miss table sizing at first synthesis
====================================

The miss table is the one unit whose size the specification leaves open (8 to 32 entries), so we synthesized the full
design at several values of ``MISS_ENTRIES`` and took the one nearest the planned 50,000 cells. Each run is the flow's
synthesis stage alone (``make synth`` with ``VERILOG_TOP_PARAMS="MISS_ENTRIES N"``), at the slow corner with clock gates
inferred, all on one version of the RTL, before the last pipeline timing changes. Counts are Yosys's ``stat`` cell
totals, macros and clock gates included.

.. list-table::
   :header-rows: 1

   * - MISS_ENTRIES
     - Cells
     - Distance from 50,000
   * - 8
     - 44,592
     - -5,408
   * - 16
     - 48,817
     - -1,183
   * - 18
     - 49,774
     - -226
   * - 19
     - 50,279
     - +279
   * - 20
     - 50,768
     - +768
   * - 24
     - 51,828
     - +1,828
   * - 32
     - 56,306
     - +6,306

An entry costs about 490 cells, most of it the key CAM and the entry's state. We set ``MISS_ENTRIES`` to 18, which
comes nearest. With four lookups in flight counted against the table, new lookups then stop only while 14 or more
misses are outstanding.

The first synthesis of the complete RTL, at the planned 16 entries, counted 47,687 cells, and 47,177 on a later version,
while the pipeline was still being written (Trial placements of the first complete RTL).
