Knapweed-HA stage margins
=========================

The Knapweed-HA flow times setup at SS (0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty) at four points: after
placement (``3_place``), after the clock tree and its repair (``4_cts``), after global route and its repair
(``5_1_grt``), and on the finished block with its extracted parasitics (``6_final``, the final check, which stands
for sign-off here). Each point writes the setup slack of every timed endpoint to
``reports/<stage>_endpoint_slack.tsv``. Placement, the tree and global route time estimated wires, and their slack
overstates the slack that the endpoint will have at sign-off. The margin of a stage is that overstatement in ps.
You read a stage's slack less its margin as a prediction of the sign-off slack.

Definition
----------

For each of the 200 endpoints with the least setup slack at sign-off, the excess at a stage is its slack at that
stage less its slack at sign-off. The prediction is the stage slack less the stage margin, and the miss is the
prediction less the sign-off slack, which is the excess less the margin. The specification's target is that at each
of the three stages the miss is at most 40 ps either way for at least 90% of the 200 endpoints.

A stage's margin is the whole number of ps that, applied to every fit run, gives the largest share of endpoints
within 40 ps in the run where that share is smallest. Where several values tie, the middle one is taken. A median of
the excess would centre the prediction on the typical endpoint, but here the spread is wide, and the margin that
serves the worst run best meets the target wherever any single margin can.

Fit runs
--------

The margins are fitted to runs 007, 009 and 010. When those runs were made, each stage wrote only its worst 500
endpoints, so the stage tables leave out many of the worst endpoints at sign-off (264, 244 and 366 empty cells in the
three runs' stage slack tables). Every endpoint of the three stages was therefore timed again from the databases
that each run left behind, in a session of its own with two threads, at SS, through the flow's own writer:

- placement: ``3_place.odb`` with the run's committed ``constraints/func.sdc`` and placement parasitics, as the
  placed block's gate times it;
- after the tree: ``4_cts.odb`` with the stage's written SDC, propagated clocks, clock wires on M5 and placement
  parasitics. For run 010 the committed SDC read again with the tree built gave the same slack at every endpoint;
- global route: ``5_1_grt.odb`` with the stage's written SDC, propagated clocks and global route parasitics.

On the 500 endpoints that each run's own report holds, the new slack equals the reported one in all nine tables
(4,500 endpoints; two differ by 0.1 ps). The sign-off slack is the final check's report of each run, whose worst 500
endpoints hold the worst 200. Each session found 32,459 timed endpoints, scan enables and scan inputs included,
since the flow leaves ``scan_en`` free. After the tree, 265 more endpoints (273 in runs 009 and 010) are untimed:
outputs of clock inverters and buffers with nothing behind them.

Note that run 009's tree database is the rebuild at two threads described in the run record "009 Repair route and
whole sign-off", and not the tree under that run's routed block. Its placement database, rebuilt the same way,
gives exactly the slack of the original placement report at all 500 endpoints that the report holds.

Derivation
----------

The excess over the worst 200 endpoints at sign-off, in ps:

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Median
     - 5th percentile
     - 95th percentile
   * - 007
     - placement
     - 43.6
     - 1.4
     - 81.3
   * - 007
     - tree
     - 33.5
     - -8.4
     - 59.5
   * - 007
     - global route
     - -1.3
     - -17.0
     - 19.7
   * - 009
     - placement
     - 33.9
     - -2.6
     - 138.8
   * - 009
     - tree
     - 10.1
     - -18.9
     - 54.0
   * - 009
     - global route
     - 1.1
     - -12.9
     - 35.5
   * - 010
     - placement
     - 62.0
     - -5.2
     - 130.8
   * - 010
     - tree
     - 26.5
     - -15.2
     - 72.1
   * - 010
     - global route
     - -0.4
     - -27.4
     - 24.9

To meet the target, 90% of a run's excess must fit in a window 80 ps wide. At global route it fits easily. After
the tree the band from the 5th to the 95th percentile is 68 to 87 ps wide, and at placement 80 to 141 ps. The share
within 40 ps for some margins, in runs 007, 009 and 010:

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin (ps)
     - Share within 40 ps (%)
   * - placement
     - 30, 40, 44, 49, 60
     - 90.5/72.0/56.0, 90.5/68.5/56.0, 88.5/61.0/57.5, 87.5/60.0/59.0, 77.0/51.5/64.5
   * - tree
     - 20, 26, 30, 34, 40
     - 95.0/92.5/85.5, 97.0/91.0/86.0, 95.0/89.5/85.5, 92.5/86.5/87.5, 89.5/81.5/84.5
   * - global route
     - 0, 2, 5, 10, 20
     - 99.5/99.5/99.5, 99.5/99.5/100.0, 99.5/99.5/99.0, 99.5/99.5/96.0, 99.0/98.5/90.0

44, 26 and -0.2 ps are the medians of the three runs' excess taken together. The margins below follow from the
definition: 49 ps is the only best value at placement and 34 ps after the tree, and at global route every value from
0 to 4 ps gives the same shares.

Margins
-------

The margins are kept in ``flow/knapweed_ha/stage_margins.csv``, which the generator reads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Report
     - Margin (ps)
     - Share within 40 ps, runs 007/009/010 (%)
     - Worst miss, runs 007/009/010 (ps)
   * - placement
     - ``3_place``
     - 49
     - 87.5/60.0/59.0
     - +144.1/+126.9/+96.5
   * - after the tree
     - ``4_cts``
     - 34
     - 92.5/86.5/87.5
     - +56.5/-60.6/-69.4
   * - global route
     - ``5_1_grt``
     - 2
     - 99.5/99.5/100.0
     - +59.7/+48.0/-39.8

These figures come from the fit runs themselves, so they check the derivation and do not measure the target. They
are in ``runs/stage-margins-fit.csv``, written by ``scripts/stage_margin.py``. On the fit runs the target is met at
global route and missed at placement and after the tree, and no single margin meets it there. Fitted to run 010
alone, the best share would be 65% at placement and 88.5% after the tree.

At placement the clocks are ideal, and every worst miss there is a clock gate enable
(``u_payload_gate.u_icg/ENA`` of a tracker entry). Among the worst 200, those enables have 50 to 193 ps of excess at
placement and a median excess of -6.6 to 19.1 ps after the tree, so they lose their slack when the tree is built. The
registers spread widely too: the ``head_data`` registers of run 010 alone span 121 ps of excess at placement and
98 ps after the tree. The worst endpoints at sign-off, on the other hand, lie in a narrow band (16.3 to 46.9 ps in
run 010), after the repair on the extracted route took the block's setup slack from -31.7 to +13.2 ps.

Measuring the target
--------------------

The target is measured on the release run, from the flow's own reports of that run. Run the flow to the finished
block and its final check (``make final-check``, which writes ``6_final_endpoint_slack.tsv``) and the placed block's
gate (``make ci-check``, which writes ``3_place_endpoint_slack.tsv``), then::

    make stage-margin

It writes ``build/signoff/stage_margin.csv`` with, for each stage, the margin, the median excess, how many of the
worst 200 endpoints at sign-off are predicted within 40 ps and the worst miss. It fails when a stage predicts fewer
than 90% of them within 40 ps, and also when a report is missing, a line cannot be read, or a stage's report lacks
an endpoint of the worst 200. ``scripts/stage_slack.py``, which writes the stage slack table, fails in the same way
on a missing endpoint.

The generator's own checks take under a second and need no database::

    make margin-cases

A good case (``tests/cases/margin_good``) must pass. A case in which the tree stage predicts 8 of 10 endpoints
(``tests/cases/margin_miss``) must fail with that miss, and copies of the good case with a dropped endpoint, an
unreadable slack, a missing report, a margins file without global route, and too few endpoints at sign-off must each
fail with their own message. The split by path class must pass on the good case's worst paths
(``6_final_worst_paths.tsv``) and fail on copies with an unreadable arrival, a missing launch arrival and a dropped
endpoint.

Run 011
~~~~~~~

Run 011 is the first run measured against the margins, and the first whose stages repaired to them. From its full
endpoint tables and its final check (``runs/011-stage-margins.csv``):

.. list-table:: Run 011
   :header-rows: 1

   * - Stage
     - Margin
     - Within 40 ps
     - Worst miss
   * - After placement
     - 49 ps
     - 182 of 200 (91.0%)
     - +171.0 ps (``u_mesh_out.u_out_gate.u_icg/ENA``)
   * - After the tree
     - 34 ps
     - 180 of 200 (90.0%)
     - +71.7 ps
   * - Global route
     - 2 ps
     - 188 of 200 (94.0%)
     - +44.8 ps

Every stage meets the target on this run, the tree stage with no room.

Run 012
~~~~~~~

Run 012 is the closing run, ``make signoff`` from a clean checkout with the batched clock balance. From its full
endpoint tables and its final check (``runs/012-stage-margins.csv``):

.. list-table:: Run 012
   :header-rows: 1

   * - Stage
     - Margin
     - Median excess
     - Within 40 ps
     - Worst miss
   * - After placement
     - 49 ps
     - 73.0 ps
     - 155 of 200 (77.5%)
     - +157.5 ps (``u_hint.g_slot[0].u_slot_gate.u_icg/ENA``)
   * - After the tree
     - 34 ps
     - 32.7 ps
     - 196 of 200 (98.0%)
     - +42.7 ps
   * - Global route
     - 2 ps
     - 7.7 ps
     - 186 of 200 (93.0%)
     - +53.1 ps

The tree and global route meet the target, and placement misses it. The worst 200 endpoints at sign-off lie from
10.6 to 40.9 ps, and their excess at placement spreads from 20.2 to 127.7 ps, with one at 206.5 ps. That spread is
wider than the 80 ps window, so no single margin serves: on this run the best one (68 ps) would give 89.0%. The
miss was listed until run 015 met the target.

By path class
~~~~~~~~~~~~~

``make margin-paths`` on a routed build splits the worst 200 endpoints by where their worst path at the final check
starts: a register, or an input port by name. ``flow/lib/margin_paths.tcl`` writes each endpoint's start point and
the clock arrivals of its launching and capturing registers at SS (the late arrival of the rising edge; a path from
an input port launches at the register that the SDC's port budgets count from), and ``scripts/margin_paths.py``
gives each class's share within 40 ps at each stage, its median miss, the mean clock skew of its paths at the final
check (capture less launch) and the correlation between the miss and that skew. Before the tree the skew is zero.
On run 012 (``runs/012-margin-paths.csv``, written by the generator of fa11cb6 on run 012's build folder, after the
release run):

.. list-table:: Run 012 by path class, within 40 ps at each stage
   :header-rows: 1

   * - Start of the path
     - Endpoints
     - Mean skew at the final check
     - After placement (median miss)
     - After the tree
     - Global route
   * - a register
     - 124
     - -8.2 ps
     - 117 (94.4%, +23.4 ps)
     - 121 (97.6%)
     - 122 (98.4%)
   * - ``mesh_rsp_ready``
     - 44
     - -24.4 ps
     - 30 (68.2%, +1.9 ps)
     - 44 (100%)
     - 44 (100%)
   * - ``sock1_dat_valid``
     - 24
     - -32.8 ps
     - 0 (0.0%, +67.7 ps)
     - 23 (95.8%)
     - 12 (50.0%)
   * - ``mem_wdat_ready``
     - 8
     - -34.1 ps
     - 8 (100%, +16.2 ps)
     - 8 (100%)
     - 8 (100%)

The register paths meet the target at placement, and their miss there does not follow their clock skew (correlation
-0.16). The earlier reading of this run, that the balance's padding of early branches caused the miss, therefore does
not hold. The misses lie on paths from three input ports, 76 of the 200 endpoints, whose capturing registers are
clocked 24 to 34 ps before the register that the port budgets count from, and above all on the 24 paths from
``sock1_dat_valid``: at placement none of them is predicted within 40 ps. ``report_checks`` from that port on run
012's placed and routed databases (one path each, read by hand and not committed) shows one buffer that drives the
valid to 85 loads after placement and to 96 after routing, and the wire from it to the far load takes 21 ps at
placement and 74 ps routed. Placement sees neither the early capture clock nor that wire, and a single margin cannot
add them to 76 endpoints without spoiling the other 124. A fix at the cause would split that fan-out, or place its
loads nearer the socket's pins, before the placement stage's repair; it needs a new run and has not been tried.

Run 014, the rebuild of the same block from a clean checkout, gives the same stage margin table and the same split
in every row (``runs/014-margin-paths.csv``).

The cause of the miss at placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two paths of run 014 were read in full at placement (``3_place.odb`` with the placement estimate) and on the
finished block (``6_final.odb`` with its SPEF), at SS, with ``report_checks`` (read by hand, not committed):

* From ``sock1_dat_valid`` to ``u_combiner.g_data[1].u_skid.spare_data[32]$_DFFE_PP_/D``: slack 158.3 ps at
  placement and 30.6 ps at the final check. The data path differs in one place: the wire from ``place12983``, a
  BUFx10 that drives 96 loads within 7 by 14 um, to the far load takes 21.1 ps at placement and 74.2 ps routed, and
  the slew at that load is 135 ps and 242 ps. The net's wire capacitance is 12.35 fF estimated and 12.15 fF
  extracted, so the estimate misses the resistance of the routed net and not its capacitance: the router joins the
  close pins in long chains, which the Steiner tree of the estimate does not see. The rest of the excess is the
  clock: the capturing register's clock arrives 72 ps earlier, relative to the port budget's launch, than at
  placement, where clocks are ideal. 33 ps of that is its arrival before the reference register of the port
  budgets, and the rest is the 5% derate each way on the two latencies of some 300 ps, which a path from a port
  carries whole, since its launch at the reference pin shares no clock path with the capture for the pessimism
  removal to credit.
* From ``mesh_rsp_ready`` to ``head_data[696]$_DFFE_PP_/D``: the path passes ``place10663``, a BUFx10 with 80 loads
  at placement.

The miss therefore follows the fan-out of the nets on a path. ``make fanout-slew`` (``flow/lib/fanout_slew.tcl``,
``scripts/fanout_slew.py``) writes the worst slew at the loads of every signal net of more than 16 loads on the
placed block with the placement estimate and on the finished block with the extraction, and gives the rise from the
one to the other by band of fan-out. On run 014 (``runs/014-fanout-slew.csv``):

.. list-table:: Run 014, worst load slew after extraction less its placement estimate
   :header-rows: 1

   * - Loads
     - Nets
     - Median rise
     - 90th percentile
     - Median ratio
   * - 17 to 31
     - 995
     - 10.6 ps
     - 35.3 ps
     - 1.09
   * - 32 to 47
     - 361
     - 22.7 ps
     - 62.6 ps
     - 1.18
   * - 48 to 63
     - 141
     - 37.2 ps
     - 89.8 ps
     - 1.30
   * - 64 and more
     - 58
     - 43.9 ps
     - 109.1 ps
     - 1.36

The flow now caps the fan-out of every signal net at 32 loads before the placement's repair_design
(``PLACE_MAX_FANOUT``, ``place_resize.tcl``), where the rise starts to grow, so that each larger net becomes a buffer
tree whose stages placement times. The scan enable's tree is left as before (see "Knapweed-HA flow", Stages). Tried on
run 014's global placement with the stage's last two steps only (not committed), the cap put 760 buffers on 394 nets,
and after the placement's setup repair the worst endpoint of the block was a bit of the same skid register, at
33.3 ps, where the path above had read 158.3 ps. The clock part
of the excess is not changed by the cap.

Run 015
~~~~~~~

Run 015 builds the cap from a clean checkout (run record "015 Fan-out cap and clock trim"), with the same margins,
and is the run of release 1.2. From its full endpoint tables and its final check (``runs/015-stage-margins.csv``,
``runs/015-stage-slack.csv``):

.. list-table:: Run 015
   :header-rows: 1

   * - Stage
     - Margin
     - Median excess
     - Within 40 ps
     - Worst miss
   * - After placement
     - 49 ps
     - 42.4 ps
     - 185 of 200 (92.5%)
     - +173.3 ps (``u_tracker.g_entry[16].u_entry.u_payload_gate.u_icg/ENA``)
   * - After the tree
     - 34 ps
     - 25.8 ps
     - 200 of 200 (100%)
     - +33.9 ps
   * - Global route
     - 2 ps
     - -1.7 ps
     - 200 of 200 (100%)
     - +34.8 ps

Every stage meets the target. The worst 200 endpoints at sign-off lie from 10.0 to 35.9 ps. By path class
(``runs/015-margin-paths.csv``), 161 of them start at a register and 39 at ``sock1_dat_valid``, and no other port
starts one. At placement the register paths give 90.7% (median miss -2.3 ps) and the ``sock1_dat_valid`` paths
100% (median miss -19.6 ps), where run 014 gave 0 of 24. The fan-out table of run 015 (``runs/015-fanout-slew.csv``)
shows the cause removed: on nets of 32 to 47 loads the load slew after extraction exceeds the placement estimate by a
median of 9.9 ps (run 014: 22.7 ps). The 64 nets of more than 47 loads in the finished block all belong to the
scan enable's tree, which is constant at sign-off.

Placement still misses 15 endpoints, all on register paths: the enables of six tracker clock gates (+132.4 to
+173.3 ps), whose clock pins placement times as ideal while the tree clocks each gate some 117 ps before the
registers, and nine data registers of the second data macro (+42.7 to +64.0 ps), whose paths cross from one gated
branch of the tree to another with some 55 ps of skew. A model of the gates' early clock for placement was tried on
run 015 and run 014 and not committed; the run record says what it gave. These misses are what would break the target
first if the tree or the gating changed.

Run 016
~~~~~~~

Run 016 lays out the repaired RTL with the same margins (run record "016 Repairs and the kit's layer adjustment"),
and its stage margin table comes from ``make stage-margin`` in its sign-off steps:

.. list-table:: Run 016
   :header-rows: 1

   * - Stage
     - Margin
     - Median excess
     - Within 40 ps
     - Worst miss
   * - After placement
     - 49 ps
     - 51.0 ps
     - 164 of 200 (82.0%)
     - +93.7 ps (``u_databuf.g_macro[0].data[192]``)
   * - After the tree
     - 34 ps
     - 34.0 ps
     - 183 of 200 (91.5%)
     - +94.9 ps (``u_hint.g_way[6].u_way.u_macro/wd_in[19]``)
   * - Global route
     - 2 ps
     - 0.5 ps
     - 200 of 200 (100%)
     - +30.9 ps

Placement misses the target again and stands in ``signoff/pending``. By path class (``runs/016-margin-paths.csv``), 172
of the worst 200 endpoints start at a register and 28 at ``mesh_rsp_ready``. At placement the ``mesh_rsp_ready``
paths all lie within 40 ps, and the register paths give 136 of 172 (79.1%, median miss +6.2 ps). The misses are
register paths, as were run 015's. The margins were fitted before the repairs changed the snoop, memory and response
paths, and have not been fitted on the repaired RTL. The tables of run 016 are ``runs/016-stage-margins.csv``,
``runs/016-stage-slack.csv`` and ``runs/016-fanout-slew.csv``.

Run 017
~~~~~~~

Run 017 lays out the RTL with the fast response start with the same margins (run record "017 Fast response start"),
and its stage margin table comes from ``make stage-margin`` in its sign-off steps:

.. list-table:: Run 017
   :header-rows: 1

   * - Stage
     - Margin
     - Median excess
     - Within 40 ps
     - Worst miss
   * - After placement
     - 49 ps
     - 44.1 ps
     - 178 of 200 (89.0%)
     - +196.1 ps (``u_tracker.g_entry[12].u_entry.u_payload_gate.u_icg/ENA``)
   * - After the tree
     - 34 ps
     - 26.5 ps
     - 197 of 200 (98.5%)
     - +121.1 ps (``u_hint.g_slot[0].mask[5]``)
   * - Global route
     - 2 ps
     - -0.6 ps
     - 200 of 200 (100%)
     - -30.8 ps

Placement misses the target by two endpoints and stays in ``signoff/pending``. The worst miss is a tracker clock
gate's enable, which placement times with an ideal clock. The path classes and
the fan-out table were not measured on run 017. The tables of run 017 are ``runs/017-stage-margins.csv`` and
``runs/017-stage-slack.csv``.

Margins in repair
-----------------

A stage's repair aims at sign-off when its setup margin is the stage's margin, since an endpoint repaired to that
slack is predicted to reach zero at sign-off. In runs 007 to 010 the flow repaired setup before placement, after the
tree and at global route with ``SETUP_SLACK_MARGIN`` at 5 ps, and had no setup repair at placement. The margins were
measured on that flow. A repair to a larger margin changes which endpoints end up worst, so the margins must be
measured again on the run that uses them.

The fit runs also estimated wires with the kit's per-layer RC. The technology set-up now reads the block's own RC set
(see "Knapweed-HA layer RC set"), which moves every estimate before extraction and so the excess too. Measure the
margins again on the first run built with it before you change a repair setting.
