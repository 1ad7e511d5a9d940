Metal-only ECO: stand-in change on release 1.3's layout
=======================================================

Release 1.5 will make its change as a metal-only ECO on release 1.4's routed layout (implementation
plan, Metal-only ECO). Before 1.4 exists we ran the mechanism on release 1.3's final DEF and GDS,
read-only, with ``make eco-standin`` at commit 4da19b9. The stand-in change takes ten signal nets
of the configuration unit that cross the east memory column from the channel to the sprayer region,
strips their wiring as the patch script would, and routes them again alone. No cell changes, so the
netlist stays release 1.3's.

The change
----------

``eco/standin_nets.tcl`` picks nets whose driver lies west of the column, with a load east of it
and only configuration registers (and the reset flops behind them) in the fan-in within four cells.
No register of the unit west of the column drives a cell east of it directly, so the picks are the
buffers and gates just after them, at x = 140.2 to 142.1 um (one at 126.0 um). Five of the ten
crossed the column through the gap between reorder memories 3 and 1 on M2 or M4 in release 1.3. The
scratch session closes the gap, so all ten now cross on M6.

.. list-table:: The ten nets before (release 1.3) and after the ECO
   :header-rows: 1

   * - net
     - wire before (um)
     - vias before
     - M6 before (um)
     - wire after (um)
     - vias after
     - M6 after (um)
   * - ``_034203_``
     - 45.6
     - 6
     - 0
     - 45.7
     - 10
     - 35.1
   * - ``_034215_``
     - 46.6
     - 6
     - 0
     - 46.6
     - 10
     - 35.7
   * - ``net11662``
     - 47.2
     - 12
     - 0
     - 47.8
     - 14
     - 36.4
   * - ``net11699``
     - 55.2
     - 8
     - 0
     - 55.1
     - 10
     - 36.1
   * - ``net18505``
     - 55.3
     - 18
     - 0
     - 55.0
     - 18
     - 35.3
   * - ``net18506``
     - 50.9
     - 12
     - 35.2
     - 51.0
     - 12
     - 36.7
   * - ``net18517``
     - 58.9
     - 12
     - 56.4
     - 59.2
     - 14
     - 52.9
   * - ``net20226``
     - 53.0
     - 19
     - 42.1
     - 53.2
     - 24
     - 34.8
   * - ``net20456``
     - 50.4
     - 24
     - 35.3
     - 50.3
     - 23
     - 37.5
   * - ``net20461``
     - 43.4
     - 11
     - 36.9
     - 43.5
     - 11
     - 37.4
   * - total
     - 506.5
     - 128
     - 205.9
     - 507.5
     - 146
     - 378.1

Steps and times
---------------

Each step ran on 4 threads at most. The times are those of ``make eco-standin`` at commit 4da19b9
from an empty folder, 82 s in all. Two more runs (76 s, and 101 s on a busier machine) wrote the
same final DEF byte for byte and GDS files of the same content.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - stand-in nets and the patched DEF
     - ten nets, their wiring stripped
     - about 4 s
   * - ``eco-capacity`` on release 1.3
     - M6 free on 1,014 of the 2,645 tracks across the column (1,207 taken by signal wires, 424
       by supply wires), at least 10 needed
     - 2.1 s
   * - ``eco-route``
     - 70,392 nets held with 1,359,891 shapes; markers before routing: the ten opens only;
       markers after: 0; no wire in a memory gap
     - 26.7 s (holding the nets 5.3 s, global route 0.4 s, detailed route 6.7 s)
   * - ``eco-splice``
     - ten entries spliced; layers M1 to M6 and V1 to V5 only
     - 5.1 s
   * - ``eco-compare``
     - the final DEF equals the patched DEF but for the ten nets' wiring
     - 3.6 s
   * - ``eco-gds``
     - merged with the technology file for the ECO's folder
     - 14.5 s
   * - ``eco-vias``
     - all 146 vias of the ten nets have their cuts in the GDS; each cut layer's count is the
       start GDS's less the old cuts plus the new
     - 25.6 s

Lines from the logs::

    ECO router markers before routing: Open 10
    ECO router markers after routing: 0
    ECO wires through memory gaps on M2 to M4: 0
    PASS eco route: 10 nets routed on M1 to M6, no router marker

    cut layer  start GDS  old cuts  new cuts  expected  final GDS
    V2            317483        38        41    317486     317486
    V4            111155        14        22    111163     111163
    V5             34817        12        20     34825      34825

The capacity count was repeated independently on release 1.3's GDS with KLayout (M6 shapes over
the same span, the LEF's 32 and 72 nm spacings): 1,014 of 2,645, the same. On the final DEF it
reads 1,008. Removing the ten nets' entries from release 1.3's DEF and from the final DEF leaves
two identical files. The same merge recipe applied to release 1.3's own DEF gives a GDS of the
same content as the flow's ``6_final.gds``.

Sign-off checks
---------------

A scratch configuration in the build folder (``build/ecotest/eco_test.toml``) includes the locked
limits, names the final DEF and GDS, release 1.3's synthesized netlist, the two modes and the
macros of ``signoff/mru.toml``, and a ``[frozen]`` table with release 1.3's ``6_final.def`` as
start and ``keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins",
"pin_order", "outline"]``. Each check ran alone with ``-j 4``.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - ``frozen``, layers V6, M7, V7, M8, V8, M9
     - PASS, 14 of 14 items; cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
       nets_rerouted 10
     - 133 s
   * - ``drc``
     - PASS, 3 of 3 items; the deck ran on 101 of the die's 504 windows, which hold 25 of the ten
       nets' 146 vias
     - 1,062 s
   * - ``routing``
     - PASS, 6 of 6 items (the router's checker afresh, opens, shorts, inside); wire length
       850,210 um against 850,206 um in release 1.3
     - 529 s
   * - ``lvs``
     - PASS, 7 of 7 items; the GDS's metal and vias traced to the cells' pins, no device extracted
     - 151 s

``layers`` names the layers that must not change. The first run listed the layers that the ECO
uses (M1 to M6, V1 to V5) and failed on each of them, every change on them belonging to the ten
nets: ``fail layer/M2: 10 changes: _034203_ (VIA23 new at 148.113 85.473), ...``, 7 changes on M1
and V1.

Since sign-off's DRC samples windows, the flow's KLayout deck also ran on a clip of the ten nets'
region (x 124.2 to 198.2 um, y 72.8 to 90.4 um), once in the final GDS and once in release 1.3's.
Of the deck's 64 rules that mark anything there, 63 mark the same count in both. M4.S.5 (parallel
run of 44 nm on adjacent M4 tracks) marks 102 against 94, at four new places near the nets' ends
(127.79, 74.81), (184.49, 85.04), (184.60, 85.00) and (185.03, 85.04). The router does not see that
rule, and sign-off counts it among the rules that stock blocks break, so it is not judged. Each
clip took 7 to 8 minutes.

What failed on the way
----------------------

The flow closes the gaps between stacked memories on M2 to M4 to global route only, and release
1.3 still has M2 and M4 wires in the east gap. With the same setting, and again with it widened to
every gcell that the gap touches, the scratch route ran seven of the ten nets through the gap on M2
or M4. The session now puts obstructions on M2 to M4 over both gaps. The router then counts every
release 1.3 wire under them as a marker (95 shorts and 5 spacing markers), so the obstructions are
removed before the last count, which is the one that must be 0.

The flow's hook before global route sets ``top`` and ``bottom`` at the global level, and sourcing it
overwrote the session's layer names of the same name, which stopped the first route. The session's
own variables are now named ``top_layer`` and ``bottom_layer``.

The first ``drc`` run was started without ``-j`` and ran 15 deck processes at once. It was stopped
and run again with ``-j 4``. The ``frozen`` runs before that one also ran without ``-j``; the one in
the table was repeated with ``-j 4``.

Reading release 1.3's ``6_final.odb`` in the scratch session in place of the DEF did not crash in
one trial and routed the ten nets with no marker. The session keeps to the DEF, which is what the
patch script writes.

A trial with M5 as the top layer routed all ten nets with no marker and no wire in a gap: they ran
M2 along y = 170.45 um, above the memories and outside the core, around the column. The column is
therefore no wall at its two ends, and a full M6 would not stop the route.

Bad inputs
----------

Each ECO check was seen to fail on its bad input, run as ``make check-cases`` runs a case, on this
stand-in:

.. list-table::
   :header-rows: 1

   * - case
     - line
   * - ``eco_capacity_filled.mk``
     - ``FAIL capacity: M6 free 0 of 2645 over the column, at least 1 needed``
   * - ``eco_route_short.mk``
     - ``FAIL eco route: 2 marker types on the held layout, 5 markers after routing, ...``
   * - ``eco_splice_unrouted.mk``
     - ``FAIL splice: _034203_: unrouted in the scratch DEF``
   * - ``eco_splice_m7.mk``
     - ``FAIL splice: _034203_: routed on M7 V6``
   * - ``eco_gds_flow_lyt.mk``
     - ``FAIL gds vias: 146 vias of changed nets missing, counts off on V1 V2 V3 V4 V5 V6``

The last streams the final DEF from another folder with the flow's own technology file. The merge
ends with exit 0 after 676,211 warnings such as ``Invalid via name: VIA23``, and V2 falls from
317,486 cuts to 55,164. A net missing from the patched DEF was tried by hand only.

Not checked
-----------

- Timing. The ten nets were not extracted or timed; their length is within 0.6 um of release 1.3's.
- The flow's DRC deck outside the clip, beyond sign-off's 101 windows. Sign-off's other checks
  (timing, power, equivalence and the rest) were not run on the stand-in.
- A real patch: the patch script's DEF is assumed to carry each changed net as release 1.3's DEF
  carries an unrouted one, with its connections and ``+ USE SIGNAL`` and no wiring. A new net, a
  changed net with a non-default rule, or a changed clock net has not been tried.
- The capacity count asks for a free run on a track and knows nothing of end-of-line rules, and it
  ignores the way around the column's ends.
