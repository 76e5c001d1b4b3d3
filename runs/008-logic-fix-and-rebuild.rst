008 Logic fix and rebuild
=========================

This run found the step that changed the block's logic in run 007, mended it and the other misses that run 007's
sign-off named, and rebuilt the block to GDS. A clean checkout of 1c7ecc9 was built through placement; its clock tree
stage stopped on the scan reorder's own check (below), and the checkout moved to c552330, whose changes touch only
the clock tree and global route stages. Synthesis, floorplan and placement found their inputs unchanged and were not
run again. After the repair stage stopped (below), the checkout moved to 777277c, whose only flow change is in that
stage; every earlier stage found its inputs unchanged. Slacks are at SS with 5% OCV and 35 ps setup uncertainty unless a line says FF. Detailed routing used 8
threads, the other steps 6.

Where the function changed
--------------------------

The clock tree stage of run 007 was run again on that run's placed database, with a database written after each of
its steps: the clock gate resize, the tree, the macro clock hookup, each of the two balance passes, the scan reorder,
the timing repair and the last legalization. The sign-off's equivalence check (``--only equiv``, one database a
run) gave:

.. list-table::
   :header-rows: 1

   * - Database after
     - Registers that differ
   * - clock gate resize, tree
     - none (the ten macro clock pins are off their nets there, as intended)
   * - macro clock hookup, first trim pass, first pad pass
     - none
   * - scan reorder
     - 475
   * - timing repair, legalization
     - 475

The reorder rewired each chain's output to whichever flop it put last. By then the scan_out port of a chain could
hang on a buffer that placement repair had added to the old last flop's output, and that buffer also drove
functional loads: in chain 0, ``wire14130`` (a ``BUFx10`` driven by ``entry_addr[1243]``) drove ``scan_out[0]``
and the delay cell ``load_slew14129``, which feeds logic; in chain 15, ``wire14133`` (driven by
``counter_index[1]``) drove ``scan_out[15]`` and a buffer into three gates. Moving the buffer's input to another flop moved those loads with it. The reorder now
keeps each chain's last flop in place and does not touch the chain's output. Run on the same database with that
change, the equivalence check passed.

Other changes
-------------

- Scan ports: the flow buffers the ports before the chains exist, so an unread ``scan_in`` and a ``scan_out`` tied
  low had no port buffer. Each scan port now gets one when the chains are wired: 32 were added in this run.
- Functional constraints: ``scan_in[15]`` and ``scan_out[15]``, the ``pclk`` chain's ports, are timed against
  ``pclk``. Before, the flow dropped the chain input's hold path as a crossing, and the chain's output read as an
  unqualified crossing out of ``pclk``.
- Power grid: M7 straps (0.544 um, under the M9 straps, 10.8 um pitch) join M6 to M8. The direct M6 to M8
  connection left an M7 pad as long as the core over every M6 strap (``via6_7_143424_288``), the 75 M7.W.2 markers
  of run 007.
- Slew and load are repaired with 20% and 10% margin.
- Global route keeps clock nets on M4 to M7. The kit sets that range at the floorplan, but it lives only in that
  session, so every later global route took clock nets from M2. In run 007 the leaf net behind tracker entry 4's
  payload gate ran 17.1 um on M3 and 6.5 um on M2 (5.4 kOhm in the final SPEF), and its registers saw 170 ps of clock
  slew at TT.
- With the slew margin, placement buffered some register outputs ahead of the next scan input. The reorder's chain
  walk stopped at such a buffer, and its own check stopped the stage (``FLW-0916``: chain 0 does not end at
  scan_out[0]) on the checkout of 1c7ecc9. The walk and the check now pass through plain buffers (c552330).

Stages
------

::

    common: 67298 standard cells, 6962 SLVT (10.3%)                       (placed, make ci-check)
    clock finish: corner slow setup WNS 5.8 ps, hold WNS 25.5 ps
    clock finish: corner fast setup WNS 211.9 ps, hold WNS -20.1 ps
    route report: corner slow setup WNS 7.4 ps, hold WNS 19.0 ps
    route report: corner fast setup WNS 186.4 ps, hold WNS 7.8 ps

The worst setup endpoint was +19.2 ps after placement, +5.8 ps after the tree and +7.4 ps at global route. Clock
insertion with the macro clock pins was 350.7 ps after the tree and 346.6 ps at global route, skew 85.5 and 75.9 ps
(74.2 and 70.0 ps over registers alone); run 007 had 384.5 and 97.5 ps at global route. Hold repair after the tree
left -23.7 ps against its 10 ps margin, on the data macros' write data inputs (RSZ-0064: unable to repair all hold
checks within margin), and -20.1 ps at FF; the repair at global route took hold to +7.8 ps at FF. Global route had no overflow (M2 44%, M3 52% used).

The equivalence check passed on the clock tree database of this run.

Detailed route and repair
-------------------------

The detailed route took 1 h 33 min with 8 threads (29 GB peak) and ended with no violation (32,909 after the first
pass; run 006 took 1 h 52 min). It has 744,925 um of wire and 943,799 vias. Extracted::

    route extract: 5_2_drt corner slow setup WNS -50.1 ps, hold WNS 8.6 ps
    route extract: 5_2_drt corner fast setup WNS 192.8 ps, hold WNS -3.0 ps

On that extraction, at SS with the functional constraints, no data pin was over the 0.32 ns slew limit (worst
311.0 ps; 459 pins over the 256 ps that repair aims at), and 139 register clock pins were over 60 ps (worst
120.0 ps, tracker entry 13's payload leaf). In run 007 the same measure on the final SPEF gave 418.5 ps at
``_075122_/C``, the figure the sign-off reported, so the two extractions agree there.

The repair stage's swaps took setup to +8.9 ps (926 cells swapped) and left hold at -3.0 ps at FF; repair then added
173 hold buffers. The route of the touched nets stopped 12 minutes in::

    [ERROR DRT-1231] Pin entry_addr\[542\]$_DFFE_PP_/SE does not have access point

That pin's net had not been touched. The repair now also takes the wires off the nets of the cells beside each new
or changed cell (777277c), and the stage was started again from the extracted route. It repeated the swaps and the
173 hold buffers exactly, took the wires off 2,255 of 2,601 nets at and beside the changed cells, and stopped again
12 minutes into the route with the same error at the same pin. The old wires are therefore not the cause. A probe copy of
the stage, stopped after its legalization, listed the cells in the flop's own and abutting rows within 0.5 um: none
was new, moved or resized by the repair. The flavour swaps, made before that snapshot, were not told apart by it
and are the next suspect. The stage wrote no database after the
stop, and the run ended there. The reroute of the neighbours' nets was taken back (a16a098).

Not run
-------

- The whole sign-off on this run's block, ``make final-check``, the scan shift on its final netlist and the hand-off
  views: the block has not reached GDS.
- ``make signoff`` end to end from a clean checkout of one commit.
