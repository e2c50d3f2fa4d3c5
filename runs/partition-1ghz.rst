Partition at 1.0 GHz: routes partition-1ghz-route-1 to -4
=========================================================

The grade's partition is synthesized for 1,000 ps from the frozen RTL and laid
out by the 850 MHz scripts with the settings of
``flow/partition/grade_1ghz.mk`` (``make build-partition-1ghz``). Each route
was judged by ``signoff run --only`` with the grade's configuration.

Route 1: the 850 MHz settings at 1,000 ps
-----------------------------------------

Synthesis for the shorter period gave 28,752 cells (29,171 at 850 MHz), 7.3%
of them SLVT. With no other change the layout met the grade::

   FIGURE wns_ns 0.084                   (placed)
   [INFO CTS-0901]  Latency 232.2 - 258.0 ps, skew 25.8 ps
   FIGURE cts_wns_ns 0.026
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   figures: period_ns=1 setup_slack_ns=0.042289 hold_slack_ns=0.009844

Release 1.0's worst paths at 850 MHz were the lanes' adders and multipliers
(+56 ps) and ``rst_n`` into ``sts_word[5]`` (+54.5 ps). At 1,000 ps the lanes
are synthesized for the grade's period, and ``rst_n`` keeps its slack because
the spine side of the boundary shrinks with the period (674 ps). The IR check
failed::

   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 0.31843 % (at most 0.3), 2.23 mV at clkbuf_leaf_126_clk (79.164, 36.72)
   figures: power_mw=107.07

Two clock leaf buffers, ``clkbuf_leaf_126_clk`` and ``clkbuf_leaf_127_clk``,
stood on one rail in the 6 um channel west of token buffer 3, where the
rails are short and reach M5 through few via stacks. The rest of the
partition stayed under 1.7 mV.

Route 2: clock buffers out of the buffer channels, and a trunk
--------------------------------------------------------------

The post-tree hook moves any clock buffer out of the channels west of the
token buffers, to the row just above them, before timing repair
(``CLOCK_BUFFER_KEEPOUT_MACROS``, 13 buffers moved). The same run also tried
a BUFx24 root and BUFx12f trunk, which had brought the slice's partition
pins earlier. VSS then passed (1.70 mV at most, at the token buffers
themselves), but VDD failed at another hot spot, and the trunk made the tree
longer::

   [INFO CTS-0901]  Latency 230.9 - 270.8 ps, skew 39.9 ps
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 0.30629 % (at most 0.3), 2.14 mV at rebuffer3374 (118.044, 94.77)
   figures: power_mw=107.26 period_ns=1 setup_slack_ns=0.044444 hold_slack_ns=0.009805

Two repeaters in adjacent rows, sharing the VDD rail between them, stood at
the west edge of the pin-access channel between banks 4 and 5. The trunk
was dropped.

Route 3: the keep-out alone
---------------------------

Route 3 keeps the clock buffers out of the buffer channels and builds the
tree as at 850 MHz (232.2 to 258.0 ps, 11 buffers moved). Its whole sign-off
run, with ``--record`` (run partition-1ghz-signoff-1), passed the IR check::

   PASS  ir           2 of 2 items passed, 1313 s
   Percentage drop  : 0.25 %     (VDD)
   Percentage drop  : 0.24 %     (VSS)

Route 4: M5 straps at a fifth of the M6 pitch
---------------------------------------------

Since the hot spots move with each placement, route 4 was built beside route
3 with the core grid's M5 straps at 1.08 um in place of 1.35 um, a fifth of
the M6 pitch, as the fallback if route 3 missed. Its tree came out at 235.3
to 260.2 ps, and hold repair inserted 2,006 buffers in place of route 3's
1,702, since the straps take a fifth more of the M5 tracks. Its IR check was
stopped before it ended, to keep memory for the slice's whole run, and once
route 3 passed, the setting was dropped. Route 4 was not judged.
