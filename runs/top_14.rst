Top run 14: trial RTL retiming of two placed path families, placement only, not merged
=====================================================================================

This trial changed the top's RTL on a side branch, from commit 6650b65, and placed the top with its own
synthesis (``make build/corr_top/3_place.odb THREADS=3``, lane-6's views) in a build folder of its own. Its
reason was run top-13's placed path report, whose worst clk_h paths ran from the decoder's pending
arrival register to ``u_viterbi.overrun_count`` and from ``u_collector.s3_channel`` to the 96 join
flags ``u_channels.ready``.

The changes, in three steps: the decoder registers the arriving channel as a one-hot select and looks up
the channel's pending flag one cycle ahead; the collector registers the compares of each candidate's
next channel against its stages and clears a taken join's flag one cycle late through a held clear; the
readout's lowest-set-bit pick also returns the picked channel's pending flags, registered with the pick.

.. code-block:: text

   placed clk_h, func_h, SS     WNS        TNS (ps)    endpoints
   top-13 (6650b65)             -219.9     -130,131    1,616
   step 2                       -221.6      -88,927    1,725
   step 3                       -197.5     -186,871    2,887

The two families no longer lead, but the total slack of step 3 is worse, most of it in families that the
change does not touch (the channel state entries from the synchronised reset, 508 endpoints at -101.9
ps), and how much of that is placement variance was not separated. On step 3 sign-off's design, bench,
coverage and mutants checks passed (26 of 30, and 18 of 20 in control logic against 19 before), and the
four-state and latency checks passed. A lockstep comparison of old and new RTL at the ports was run on the
first two steps only. The change was therefore not merged, and the RTL stays that of commit 7d3f1c1.
