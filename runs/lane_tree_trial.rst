=========================
Lane clock tree trials
=========================

1. Run
======

The routed lane of the lane routed record reached its flops at 344.0 to
429.4 ps at SS, against a latest lane sink of about 330 ps that the top's
measured trunk (244.5 ps to the taps) leaves under the insertion limit of
595 ps. The tree was built again on the placed database of that lane
(commit 614e5c1 RTL, ``3_place.odb``) in scratch sessions that ran the tree
builder, the gate balance and the bank hang of the flow's tree step, with
no timing repair. Each session ran on three threads and took about 25
minutes, most of it in the bank hang. Figures are the mean of early and late
arrival, with placement parasitics and the clock wire at M5, as the flow's
tree step reports them.

2. Calibration against the routed lane
======================================

Trial A repeats the flow's tree step and gave the same flops as its
report, 325.3 to 379.9 ps at SS. The routed lane's own cells, timed with
the same estimate, read 325.3 to 379.9 ps, and with its extracted SPEF
344.0 to 429.4 ps. Per flop the extracted arrival was 1.7 to 80.3 ps later
than the estimate, 21.3 ps on average. The late tail is one bank.

.. code-block:: text

   clknet_3_1__leaf_g_bank[2].u_bank.u_queue.fetch_clock  est 357.3  routed 437.5
   clknet_3_0__leaf_g_bank[2].u_bank.u_written_gate.gated_clk  est 380.9  routed 460.2
   clknet_3_2__leaf_g_bank[6].u_bank.read_clock           est 355.0  routed 424.8

All of bank 2's gated branches came 77 to 80 ps late. Their gates hang on
one leaf net of the gate tree, ``clknet_leaf_23_clk``, which the router laid
175.5 um long against a bounding box of 77.1 um (2.28 times), and whose
load rose from 19.8 to 35.4 fF. The gate's delay with that slew went from
33.6 to 85.2 ps. Five clock nets were routed more than 40 um over their
bounding box, all of them leaf nets of the gate tree or roots of gated
branches. The gate tree had clustered the 179 clock gates in groups of up
to four within 84 um.

3. Trials
=========

The following table gives the flops' arrivals at SS after the gate
balance and the bank hang.

=====  ===============================================  ========  ========  ========  ======
Trial  Tree                                             Min (ps)  Mean      Max       Spread
=====  ===============================================  ========  ========  ========  ======
A      BUFx12 LVT, gates ICGx1 RVT (as routed)          325.3     351.4     379.9     54.6
B      BUFx12 SLVT, gates ICGx1 SLVT                    269.3     292.1     323.5     54.2
C      BUFx8, x12, x16f SLVT, gates ICGx2 SLVT          253.9     276.1     294.9     41.0
D      as C, gates clustered within 20 um               247.8     272.1     301.5     53.7
=====  ===============================================  ========  ========  ========  ======

Trials C and D took 2,713 SLVT buffers (2,541 of them BUFx16f), against
2,618 LVT BUFx12 in A, about 3.4% of the lane's cells. Before the gate
balance, A reached 305.6 to 379.9 ps, C 237.5 to 294.9 ps and D 238.8 to
299.7 ps.

The flow takes D. Its spread is 12.7 ps wider than C's in the estimate,
but its leaf nets to the gates are short, so that a detour like bank 2's
can add tens of ps less. The estimate does not show that, and the gain is
judged only after routing.

4. Bank leads
=============

With the SLVT trees the bank hang, which takes one BUFx6f LVT from a tap of
the ungated tree, left five of eight banks more than 5 ps off the 45 ps
lead at FF in C and D (25.6 to 49.9 ps in D), since the faster tree has
fewer taps in the window. Two follow-up trials on D's database tried to
close the gap:

- The hang with a choice of five buffers (BUFx6f and BUFx4f in LVT and
  RVT, BUFx3 RVT) brought banks 6 and 7 to 45.0 and 46.0 ps, and left
  banks 0 to 5 at 25.6 to 38.4 ps with the slowest buffer, since their
  leads were short, not long.
- On the rebuilt lane's tree step (banks at 14.0 to 49.7 ps at FF), a hang
  from the nearest tap of each 6 ps band of arrival in the window moved
  bank 0 from 14.0 to 23.2 ps and found no better tap for banks 1 to 3.
  The trial was stopped, and the script was not taken into the flow.

The taps near banks 0 to 4 arrive too late for a lead of 45 ps through one
buffer and the wire from a farther tap. A bank branch of its own from an
earlier net of the tree is the next step.

5. Open
=======

The trials did not repair timing, so their slack is not judged here. The
routed arrivals of D are not known until the rebuilt lane is routed.
