Releases 1.4 and 1.5: spare cells, and the plane disable register in metal alone
===============================================================================

Release 1.4 adds spare cells to the base layers of release 1.3 (plan, Spare cells and metal-only
changes). Release 1.5 makes the ``plane_disable`` register as a metal-only change on release 1.4's
routed layout. The layout of release 1.4 is built by ``make final`` at commit 02e64c1; the change of
release 1.5 is built from it by ``make eco``. The figures below come from sign-off runs with
``--only`` on those layouts while the work went on (their ``--out`` folders are named), and from the
project's own checks. The runs of record and the release runs are in the last section.

Spare cells
-----------

The first layout put 593 spares in 35 clusters, with two-drive buffers only. It routed, but the
change of release 1.5 could not meet the slew limit across the east memory column with them (see
below), and the configuration unit's request registers had no cluster within 20 um. Release 1.4
therefore gives each cluster a strong buffer (``BUFx6f``) and a second ``BUFx2`` in place of one of
two inverters, and adds a cluster wherever the control units hold forty flops of a tile. From
``make spare-report`` on the layout of 02e64c1:

::

   type           west  channel  sprayer     east    total   area um2
   BUFx6f            0       22       17        0       39       5.69
   SDFHx1            0       53       25        0       78      28.43
   all                                                 702      87.00
   branch         west  channel  sprayer     east    total
   ungated           0       12       10        0       22
   spray             0        5       15        0       20
   PASS spares: 702 cells, 87.00 um2, none in a keep-out or pass-through column, no flop below a local gate

One hold buffer pads a spare flop's scan input (``Hold buffers at spare pins: 1``), where the chain
crosses from another leaf group; the plan's aim of no hold buffer for the spares is missed by that
one. The spare report's two bad inputs (a spare moved into pass-through stage 2, a spare flop hung
below a local gate) each fail with their line.

Global route
------------

With the spares in place, and with a netlist that synthesis built anew once it kept the patch
points, global route ended one to five gcell edges over capacity after hold repair, a track each.
The flow stops there. The tries, each on the same placement unless said:

.. list-table::
   :header-rows: 1

   * - try
     - edges over capacity
     - where
   * - platform's holdback, M6 at 10% (as release 1.3)
     - 1, 3
     - stage-2 column's south end (M4), west column's gap edge (M4)
   * - M4 at 20%
     - 5
     - the same places, on M2, M4 and M6
   * - placer aiming at 85% of capacity in place of 90%
     - 1
     - west column's gap edge
   * - the same netlist without any spare
     - 3
     - west column's gap edge
   * - M6 at 5%
     - 3
     - both places again
   * - gap closure a micron deeper into each memory
     - 7
     - moved to the edges of the wider closure
   * - M2 and M4 at 20%, M6 at 5%
     - none
     - (then one again after the hold buffers left the setup paths)
   * - M2 and M4 at 15%, M6 at 5%
     - 1
     - west column's gap edge, M6
   * - M2 and M4 at 15%, M6 at 0%
     - none
     - kept

Two causes stand out in the congestion report and the nets through the edges. At the south end of
the pass-through stage-2 column, the link reset's buffer chain runs down the east side of the column
and ends beside about a hundred reset gates and buffers, so that each of those bits crosses the
column three times. At the west column's gap, the ingress band crosses the column on M6, the only
horizontal layer above the memories, close to its capacity. A full reroute with 100 rounds in place
of 30 stopped at the same count; it stays in the flow, since it costs seconds, but it does not end
the overflow. Holding the stage-2 reset gates from repair moved the congestion to the chain's
buffers, so that did not go into the flow. The settings kept hold back less for detailed
routing; detailed routing of every layout since ended without a violation.

Hold at the fast corner
-----------------------

The first layout with the strong buffers failed sign-off's hold check at FF by 1.0 ps in ``func``
and 3.6 ps in ``shift`` (``build/signoff-14-q``): eleven and 24 ingress data pins, each from its
port to ``u_ingress.capture_data``. The trim after routing had taken a buffer from each of those
strings on its own views with 5 ps to spare. Strings fed from an input port now keep 10 ps, and the
layout of 02e64c1 passes: hold +2.8 ps at FF in ``func`` and +4.3 ps in ``shift``
(``build/signoff-14-q2``).

Release 1.4 figures
-------------------

From ``signoff run signoff/mru.toml --only slack,electrical,power`` on the layout of 02e64c1
(``build/signoff-14-q2``), ``make hold-buffers`` and the clock report; release 1.3's figure in
brackets:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
   * - setup, func, SS / TT / FF
     - +64.4 / +180.0 / +212.1 ps (+45.6 / +163.3 / +206.0)
   * - setup, shift, SS / TT / FF
     - +6.545 / +6.665 / +6.720 ns (+6.523 / +6.651 / +6.721)
   * - hold, func, SS / TT / FF
     - +27.6 / +11.1 / +2.8 ps (+27.3 / +12.1 / +3.6)
   * - hold, shift, SS / TT / FF
     - +25.5 / +12.6 / +4.3 ps (+27.3 / +15.6 / +6.3)
   * - power, workload at TT
     - 92.65 mW (92.8)
   * - hold buffers
     - 3,356 (3,182)

The worst setup path at SS passes no hold buffer (``make setup-path-holds``).

Release 1.5: the change
-----------------------

``eco/plane_disable.tcl`` reconnects spares on the routed database and ``make eco`` routes the
changed nets alone and splices them in. The first three versions failed sign-off timing, each for a
reason that changed the next:

.. list-table::
   :header-rows: 1

   * - version
     - spares, nets
     - sign-off (func, SS)
   * - decode beside the request registers, read terms on ``register_known`` and
       ``register_data``, two-drive spares
     - 55, 93
     - setup -359 ps: the decode's last NAND2 drove five loads across the column (slew 0.50 ns)
   * - each side matches its own address bits, a buffer at each crossing
     - 54, 90
     - setup -160 ps: the read terms, then a quarter of a cycle of response logic
   * - read terms on the response register's inputs
     - 55, 93
     - setup +54.6 ps; 59 pins over the slew limit, the crossings of 70 to 115 um (up to 0.29 ns)
   * - strong buffers at every crossing (release 1.4 with ``BUFx6f``)
     - 60, 100
     - setup +27.8 ps; 23 pins over; and release 1.4's own hold miss at FF, above
   * - the layout of 02e64c1, gates beside the drivers they load
     - 61, 101
     - setup +64.4 ps; one pin at 0.156 ns
   * - the gates beside small drivers and on the longest wires taken first
     - 61, 101
     - setup +63.6 ps, hold +3.1 ps at FF, no pin over the slew limit (``build/signoff-eco-q8``)

Each version ran ``signoff run signoff/mru_eco.toml --only`` with ``slack``, ``electrical``,
``equiv`` and ``frozen``: equivalence with the patched RTL and the freeze passed in every one.

The change, from ``make eco`` (``build/eco/patch.log`` and the route's log):

::

   Plane disable: 61 spares used, 101 nets changed
   PASS capacity: M6 free 975 of 2645 over the column, at least 101 needed
   PASS eco route: 101 nets routed on M1 to M6, no router marker
   PASS compare: the final DEF equals the patched DEF but for the wiring of the changed nets
   PASS gds vias: every via of the changed nets is in the GDS, and the cut counts add up

Runs of record and release runs
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - run
     - verdict, as printed
   * - clean checkout of 02e64c1: ``signoff run signoff/mru.toml --record`` (50 min)
     - ``SIGNOFF PASS mru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
       record``
   * - the change made at 4374c11 from that layout: ``signoff run signoff/mru_eco.toml --record``
       (52 min)
     - ``SIGNOFF PASS mru_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults,
       record``
   * - the same checkout of 02e64c1 with the record it wrote: ``signoff run signoff/mru.toml
       --release`` in its own ``--out`` (51 min)
     - ``SIGNOFF PASS mru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - the same checkout brought to 4b87b9e, the change built there (its final DEF the same as at
       4374c11): ``signoff run signoff/mru_eco.toml --release`` in its own ``--out`` (45 min)
     - ``SIGNOFF PASS mru_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``
   * - clean checkout of 840f132, empty build: ``make signoff`` (95 min)
     - ``SIGNOFF PASS mru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``,
       ``SIGNOFF PASS mru_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``, own
       checks ``12 passed, 0 failed``

The record's figures are in ``runs/signoff.csv`` (commit 840f132). The final DEF of release 1.4 has
the same MD5 sum (``1977168a...``) in every build of 02e64c1 and later (the working checkout, the
clean checkouts of the record and release runs and of ``make signoff``), and the change's final DEF
the same (``ee722407...``) in each build of it.
