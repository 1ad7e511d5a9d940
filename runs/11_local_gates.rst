Local clock gates: placement and first clock tree
=================================================

These runs judge release 1.2's local clock gates (plan, Local clock gates) at placement and at the
first clock tree, before routing was tuned. The RTL is commit 80e38ec, the flow that of commit
276e3de and the experiments named below. Synthesis gave 45,982 cells, from 62,292 for release 1.1
by the same count.

Placement
---------

The 41 local gates were placed at the centroid of their flops after global placement. The enables'
clock-gating checks were read with ``make gate-enables`` on the placed database with ideal clocks,
and again on the first tree with propagated clocks and placement estimates. The enables come from
flops through one to four gates, so their slack is large even after the gate's clock advance.

.. list-table:: Worst enable slack by kind of local gate, slow corner setup and fast corner hold
   :header-rows: 1

   * - kind
     - gates
     - flops
     - setup at placement (ps)
     - setup after the tree (ps)
     - hold after the tree (ps)
     - clock advance, slow / fast (ps)
   * - receive ring entry
     - 16
     - 4,096
     - 491.2
     - 424.1
     - 132.6
     - 81.2 / 52.9
   * - transmit output beat
     - 4
     - 1,024
     - 396.6
     - 362.1
     - 108.2
     - 84.3 / 56.9
   * - transmit held beat 1
     - 4
     - 1,024
     - 392.7
     - 292.4
     - 100.8
     - 84.4 / 55.1
   * - transmit waiting cell
     - 4
     - 2,048
     - 397.0
     - 359.3
     - 117.9
     - 95.6 / 62.5
   * - ingress framing register
     - 1
     - 255
     - 531.3
     - 426.4
     - 126.0
     - 99.4 / 64.5
   * - ingress queue entry
     - 2
     - 1,024
     - 373.5
     - 277.5
     - 107.7
     - 104.2 / 67.3
   * - egress skid beat 0
     - 2
     - 512
     - 510.0
     - 426.8
     - 132.8
     - 83.0 / 53.8
   * - egress skid beat 1
     - 2
     - 512
     - 598.3
     - 517.5
     - 130.8
     - 83.6 / 54.3
   * - egress skid mask
     - 2
     - 64
     - 664.0
     - 630.8
     - 72.1
     - 44.5 / 28.9
   * - egress table read data
     - 1
     - 34
     - 557.8
     - 482.1
     - 79.4
     - 43.3 / 27.2
   * - configuration request
     - 1
     - 53
     - 433.5
     - 342.0
     - 146.9
     - 80.8 / 53.5
   * - configuration response
     - 1
     - 64
     - 614.0
     - 521.3
     - 109.0
     - 78.7 / 52.1
   * - configuration flip data
     - 1
     - 32
     - 426.1
     - 373.5
     - 143.9
     - 73.7 / 48.6

The clock advance is the most that a gate of the kind is clocked ahead of the mean of its flops.
It is largest for the 512-flop groups, whose subtrees have three levels.

First clock tree
----------------

The first tree with the wrapper's ``ICGx1`` at every local gate ended 276.7 to 330.3 ps from the
clock pin by the tree builder's own estimate (skew 53.5 ps), and the latest flops at 318.4 ps by
placement estimates, against 282.7 ps for release 1.1 on the same measure. Release 1.1 had 38.7 ps
of insertion left at sign-off, so the tree report was read before anything else was changed. On
the latest path the local gate sat at the third level of its regional branch (after the branch
root and two buffers), then took 26 ps to drive a root buffer that the builder puts below every
gate, and two more levels reached the flops. The following changes were tried on that placement,
one at a time.

.. list-table:: Tree variants on the same placement, slow corner
   :header-rows: 1

   * - variant
     - builder's latency (ps)
     - skew (ps)
     - latest flop, placement estimate (ps)
     - outcome
   * - wrapper's ICGx1, tree builder
     - 276.7 - 330.3
     - 53.5
     - 318.4
     - first tree
   * - local gates marked as leaves of the tree
     - 305.2 - 328.0
     - 22.7
     - 316.5
     - 395 ps slew at a register, since one ICGx1 drove up to 512 flops
   * - leaves and gate copies allowed
     - 286.4 - 336.5
     - 50.0
     - 322.6
     - 88 ps slew at a register
   * - ICGx5 at every local gate
     - 288.7 - 333.6
     - 44.9
     - 319.1
     - the root buffer below the gate stayed
   * - ICGx5, tree cells from BUFx12f up
     - 268.9 - 326.6
     - 57.8
     - 313.7
     - kept
   * - the above, with a skew limit of 20 ps
     - 285.0 - 337.3
     - 52.3
     - 326.7
     - the builder kept 45 ps back for routing and raised the whole tree
   * - own leaf buffers below each gate, one level
     - 271.2 - 393.9
     - 122.7
     - 382.4
     - one gate drove up to 32 leaves over the spread of its flops
   * - own leaves and branch buffers, two levels
     - 258.8 - 327.8
     - 69.0
     - 319.4
     - the gates rose to the second level, but the spread groups came later
   * - one feed buffer for the local gates of each branch
     - 266.7 - 353.1
     - 86.4
     - 341.3
     - the feed drove 15 gates across the spray region

The kept variant is in the flow (commit 276e3de). With the parasitics that sign-off extracted from
its routed layout (before the receive and ``egr_ready`` buffers below were added), the clock report
gave:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - first tree of release 1.2
   * - ``core_clk`` insertion, slow / fast
     - 311.3 / 208.6 ps
     - 330.3 / 217.2 ps
   * - ``core_clk`` skew, slow / fast
     - 16.9 / 15.8 ps
     - 58.1 / 30.9 ps
   * - regional gate clock pins, slow / fast
     - within 0.5 / 0.6 ps
     - within 0.3 / 0.4 ps

The insertion is within the 350 ps limit with 19.7 ps left, so nothing else in the tree was tuned.
The skew grew because the flops behind local gates are balanced against the rest of their branch
only as closely as the gates' subtrees allow: the ungated branch ends 272 to 298 ps, the flops
directly behind a regional gate 285 to 306 ps, and those behind local gates 294 to 330 ps. (The
clock report of release 1.1 counted the local gates' clock pins as sinks, which read 119.4 ps of
skew; the report now follows two levels of gating and leaves them out.)

Receive data and hold
---------------------

Without the ring entries' multiplexers the receive data pins were expected to lose about 18 ps of
hold slack. Each pin's ring entry loads now get a buffer after the branch to the framing decode,
and the nets up to the branch are kept, so hold repair can pad only the entry side. Counted by
``make receive-buffers`` on the final layouts:

.. list-table:: Buffers between the 1,024 receive data pins and their loads
   :header-rows: 1

   * - layout
     - hold buffers before the branch
     - hold buffers after it
     - entry buffers
     - hold buffers in the layout
   * - release 1.1 (d0ce047)
     - 5
     - 2,426
     - 0
     - 17,129
   * - release 1.2, first routed layout (276e3de)
     - 0
     - 2,048
     - 1,026
     - 21,463
   * - release 1.2, layout of record (bb16f19)
     - 0
     - 2,498
     - 1,025
     - 22,011

Only 8 of the 1,024 pins (the two kind bits of each plane) have a framing branch. Release 1.1 had
five hold buffers in front of it, on the path that set its worst setup slack at the slow corner.
Placement's buffering split the entry loads of two pins (one in the layout of record) over two
nets, each of which got its own entry buffer, hence 1,026 and 1,025 entry buffers.

The layout of record has 4,882 more hold buffers than release 1.1. In the first routed layout,
which had 4,334 more, most of the extra ones ended at scan inputs (12,388 against 11,577) or
continued a chain of hold buffers (6,369 against 4,369), since the larger skew between neighbouring
flops of a chain asks for more padding in shift.

The worst setup path at the slow corner of the layout of record (+78.2 ps in sign-off's report)
is a framing path, from ``pl2_rx_valid`` to ``u_rx2.write_pointer[1]``. It passes no hold buffer in
front of the framing branch, but one at its end (``hold43323``, 25.8 ps at the slow corner), which
hold repair after the tree put there, on placement estimates, for the framing path from
``pl2_rx_data[0]`` to the same flop. With the extracted parasitics that path keeps 45.0 ps of hold
slack at the fast corner with the buffer, so about 33 ps without it. A trial on the same placement
took hold buffers off the setup paths within 40 ps of the worst at global route, one at a time,
wherever no hold slack then fell below the 25 ps hold margin (``begin_trial`` and ``end_trial``).
It removed 17 of 39. Each of the 22 that stayed would have taken some hold slack down to between
8.7 and 24.5 ps on global-route estimates, and the worst setup slack stayed at 71.4 ps on those
estimates. The trial was not kept, and the worst setup path keeps its end buffer.

Not done: the per-corner timing of the gate enables was read with placement estimates only, not
with extracted parasitics.
