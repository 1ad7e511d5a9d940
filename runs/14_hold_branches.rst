Release 1.4: hold buffers off the worst setup path
==================================================

Release 1.4 must not have a hold buffer on the worst setup path at SS. In release 1.3 it had one.
This run changes the flow only (plan, Hold repair and chain order). Its layout is built by ``make
final`` at commit 818dc0e. It was built twice from an empty build folder and once more after the
last comment change, and the final DEF came out the same each time (MD5 ``7e97dc6a...``). The
figures below come from the sign-off command's ``slack`` check alone (``signoff run
signoff/mru.toml --only slack --out build/signoff-slack``). The full sign-off was not run.

Cause
-----

Release 1.3's worst setup path at SS (sign-off ``slack``, func) runs through the framing logic of
receive plane 2:

.. code-block:: text

   0.8239 v pl2_rx_last (in)
   0.9326 v _070361_/Y (OR3x1_ASAP7_75t_SL)
   0.9637 v _070362_/Y (OR3x1_ASAP7_75t_SL)
   0.9968 v hold34308/Y (BUFx2_ASAP7_75t_R)
   1.0135 ^ _070363_/Y (INVx2_ASAP7_75t_SL)        7 loads
   1.1203 v u_rx2.entry_cut[0]$_DFF_P_/D
            0.0456   slack (MET)

``hold34308`` drives nothing but the inverter ``_070363_``. The inverter's seven loads carry both
kinds of path. The long ones from ``pl2_rx_last`` and ``pl2_rx_valid`` leave through ``_070369_/A``
to the cut flags and write pointers and through ``_071312_/A`` to ``entry_beat1[2]``. The short
ones from ``pl2_rx_data[0]`` leave through ``_071298_/B`` to ``frame_state[0]`` and the heads, and
through ``_071305_/A2`` to ``entry_head[2]``. Before the inverter the two kinds share every pin from
``_070362_`` on, so the short paths have no branch of their own until after it.

To see which repair made the buffer, the global route stage of release 1.3 was run again from its
clock-tree database, with each repair call reporting the hold paths through the buffer's place
before and after it. The buffers on release 1.3's worst paths came from these calls:

.. list-table:: Hold buffers on release 1.3's worst setup paths at SS
   :header-rows: 1

   * - buffer
     - put in by
     - hold paths at FF before the call, flow's view
     - setup path it sat on, sign-off SS
   * - ``hold34308``
     - the flow's own repair at global route (margin 7 ps)
     - ``pl2_rx_data[0]`` to ``u_rx2.frame_state[0]`` 16.0 ps, to ``entry_head[2]`` 16.6 ps
     - ``pl2_rx_last`` to ``u_rx2.entry_cut[0]``, +45.6 ps (the worst), and six more within 40 ps
   * - ``hold34984``
     - receive-pin pass at global route (23 ps)
     - ``pl0_rx_last`` to ``u_rx0.frame_state[1]`` and ``frame_state[0]``, 26.6 ps
     - ``pl0_rx_last`` to ``u_rx0.entry_cut[0]``, +71.7 ps
   * - ``hold34233``
     - the flow's own repair at global route (7 ps)
     - ``egr_ready`` to ``u_egress.egr_data[1]``, ``[102]``, ``[6]``, 12.1 to 12.4 ps
     - ``egr_ready`` to ``u_egress.head_beat``, +86.7 ps
   * - ``hold31075``
     - receive-pin pass after the tree (25 ps)
     - ``pl1_rx_data[1]`` to ``u_rx1.frame_state[0]`` 18.1 ps, ``entry_head[1..3]`` 21.4 to 21.7 ps
     - ``pl1_rx_valid`` to ``u_rx1.entry_cut[0]``, +75.3 ps
   * - ``hold31050``
     - receive-pin pass after the tree (25 ps)
     - ``pl2_rx_last`` to ``u_rx2.frame_state[1]`` 13.7 ps
     - ``pl2_rx_last`` to ``u_rx2.frame_state[1]``, +63.0 ps

The stage of each buffer was confirmed by the calls themselves. The order of the buffers' numbers
gives the same answer, since the repair counts on. ``hold34308`` and ``hold34233`` went in for
paths that already met the 7 ps margin (16.0 and 12.1 ps), because the repair also pads endpoints
that meet their margin narrowly. At that moment the inverter ``_070363_`` had 87.2 ps of setup
slack in the flow's view, well above the 30 ps setup margin, so the repair buffered its input,
where one buffer covers all seven loads. The setup slack of the path then fell to 58.9 ps there
and to 45.6 ps at sign-off. The trim after routing takes only the last buffer of a string at
register or SRAM pins, so it could not take ``hold34308`` out. With sign-off's FF parasitics the
short paths through it had 22.2 ps of hold slack, of which the buffer gave 12.3 ps.

Fix
---

``flow/hold_branches.tcl`` runs after the hold repair after the tree and after the per-kind repair
at global route, which follows the flow's own repair. It moves every hold buffer off the paths
within 40 ps of the worst setup slack and pads the short paths on pins of their own. The plan
gives the rule and the window. Each stage writes a record line per buffer to its reports
(``hold_branches_cts.txt``, ``hold_branches_grt.txt``). At global route in this run:

.. code-block:: text

   pass 1: worst setup 40.0 ps, 7 hold buffers within 80.0 ps
   moved hold34292: _070363_/A moved to _040201_, setup there 40.0 -> 68.0 ps, buffer removed,
     hold35115 before _071324_/A, hold35116 before _071305_/A2,
     hold35117 before u_rx2.frame_state\[0\]$_SDFF_PP0_/D
   moved hold31075: _070338_/A _071331_/A moved to _040174_, setup there 57.2 -> 92.4 ps, ...
   pass 2: worst setup 48.1 ps, 1 hold buffers within 88.1 ps
   kept hold35118 before _071332_/C1: six rounds of padding fell short
     (u_rx1.entry_head[1]$_DFF_P_/D 21.5/23.0)
   moved 5, padded 6, kept 1; worst setup 48.1 ps, hold buffers within 40 ps of it: hold35118

``hold34292`` is this run's buffer at ``hold34308``'s place. After the tree the script moved 5
buffers with 5 pads and kept ``hold31075``, which global route then moved. The trim later took
``hold35117`` out again.

Results
-------

.. list-table:: Worst slack per mode and corner, sign-off ``slack``
   :header-rows: 1

   * - check
     - release 1.3 (run B)
     - 818dc0e
   * - setup, func, SS / TT / FF
     - +45.6 / +163.3 / +206.0 ps
     - +73.1 / +183.6 / +221.5 ps
   * - setup, shift, SS / TT / FF
     - +6.523 / +6.651 / +6.721 ns
     - +6.550 / +6.666 / +6.727 ns
   * - hold, func, SS / TT / FF
     - +27.3 / +12.1 / +3.6 ps
     - +27.5 / +12.0 / +3.5 ps
   * - hold, shift, SS / TT / FF
     - +27.3 / +15.6 / +6.3 ps
     - +25.4 / +14.5 / +5.5 ps
   * - lnk_clk setup, func, SS
     - +113.1 ps
     - +145.8 ps

The worst setup path at SS now runs from ``u_rx0.entry_data[772]`` to ``u_rx0.slot_stale``
(+73.1 ps, 22 cells, no hold buffer). ``pl2_rx_last`` to ``u_rx2.entry_cut[0]`` follows at
+76.0 ps without a buffer. Timed again with sign-off's SS parasitics, the first endpoint of
sign-off's list whose worst path still passes a hold buffer is ``u_rx1.entry_head[1]``, 14th at
+96.1 ps, from ``pl1_rx_last`` through the kept ``hold35118``. The worst hold paths at FF run from
``pt_in[202]`` to its stage-1 register (func) and from ``scan_in[6]`` to
``u_ingress.capture_data[12]`` (shift), and neither passes a buffer that the script moved or put
in.

.. list-table:: Hold buffers by kind (``make hold-buffers``)
   :header-rows: 1

   * - kind
     - release 1.3
     - 818dc0e
   * - SRAM
     - 537
     - 539
   * - receive pin
     - 977
     - 977
   * - scan input within a group
     - 0
     - 0
   * - scan input across groups
     - 35
     - 28
   * - functional
     - 1,011
     - 948
   * - string continuation
     - 622
     - 666
   * - total (limit 11,000)
     - 3,182
     - 3,158
   * - before the trim
     - 6,252
     - 6,274

The check
---------

``make setup-path-holds`` reads the SS setup reports of both modes, takes the worst path over all
groups and fails if it passes a hold buffer. On this run it prints ``PASS worst setup path at SS:
+0.0731 ns from u_rx0.entry_data[772]$_DFF_P_ to u_rx0.slot_stale$_DFFE_PP_ ..., 22 cells, no hold
buffer``. On release 1.3's reports it fails with ``... +0.0456 ns from pl2_rx_last to
u_rx2.entry_cut[0]$_DFF_P_ ... passes hold buffers hold34308``. Its case
``setup_path_hold.mk`` in ``make check-cases`` holds a report of two groups whose second group has
the worse path, with the buffer on it, and the check fails on it as expected. ``make signoff`` now
runs it among the project's own checks.

Not done
--------

- The full sign-off was not run on this layout. Power, goals, DRC, equivalence and the rest are
  unmeasured, and so are the clock report, scan shift and the other checks of ``make signoff``.
- The window of 40 ps comes from one layout's comparison between the flow and sign-off. Nothing
  guarantees it for another placement. On this run the margin was 23 ps (the first path with a
  hold buffer against the worst).
- ``hold35118`` stays on a path within the window in the flow's view. It is a pad of the same
  stage, put in while the worst stood at 40.0 ps, and the window moved over it when the worst rose
  to 48.1 ps. Moving it again left ``u_rx1.entry_head[1]`` 1.5 ps short of its 23 ps margin.
- The moves and pads are checked for hold on the flow's estimates against the stage's margins by
  kind, as the repair itself is. Sign-off's hold at FF came out 0.1 ps lower in func and 0.8 ps
  lower in shift than in release 1.3. Whether the moves caused that was not looked into.
- In ``make check-cases`` the seven hand-off cases failed to fail because this build folder has no
  hand-off views (``make handoff`` was not run). The other twelve cases passed.
- ``scripts/worst_paths.py`` stops on a path that starts at an SRAM, since it looks for a ``CLK``
  pin at the launch. It was not changed here.
