eco-1: round 1 on route-4's routed block with estimated tree nets
=================================================================

These runs repeated round 1 of the ECO (``ECO_STEP=edit``, 8 threads) on
route-4's filled, routed block (``6_final.odb`` of commit a247422) and its
extraction from route-5 (``7_eco_0.spef``), the inputs of route-5's round
1, with working copies of ``flow/eco.tcl``, in folders of their own beside
other runs. They ask why route-5's round 1 left a hold miss that a second
round had to repair, and whether one round now suffices.

First reading of route-5's logs: round 1 moved nine late port registers
onto new clock buffers hung on ``clknet_3_2_0_clk_regs``, and OpenROAD
printed ``EST-0027 no estimated parasitics. Using wire load models``, so
repair timed the new clock nets on no wires. The scan hop
``u_split.output_slot[2]`` QN to lane 1's ``u_flags.slot_active[24]`` SI
read -16.0 ps at FF after that round. The first change gave each net whose
pins the tree edits had changed a placement estimate of its wires before the
repairs. E1b below shows that this was not the cause of the miss.

E1a: with that estimate (38 nets), the round judged the block at -3.2 ps of
setup and +0.7 ps of hold after the tree edits, repaired it to +11.2 ps and
+10.0 ps, changed 213 cells, took 784 neighbours in their rows and routed
2,213 nets again. The router stopped in its third pass, 32 minutes in:

::

   [ERROR DRT-1231] Pin u_accum.g_lane\[3\].u_lane.sum_q\[38\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 345 DRT-1231

The neighbours of a changed cell had been taken from its own row only. They
are now taken from the rows above and below as well, and a DRT-1231 that
still occurs takes the wires of the named cell's nets and of the cells
within 3 um of it off and runs the router again, twice at the most.

E1b: the same inputs with that script. (Its first start stopped at once on
a wrong method name in the new neighbour search, ``dbBox dy``; the figures
below are from the run after the fix.) It took 2,528 neighbours in three
rows and routed 4,715 nets again; the router passes left 7,967, 301, 3 and
0 violations and the round ended in 42 minutes without DRT-1231. Its
extraction in a session of its own read:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Port registers over 40 ps
     - Clock nets over 70 ps at SS
   * - Extraction of route-4's routed block (route-5)
     - +10.1
     - +26.4
     - +0.2
     - not counted
     - not counted
   * - E1b round 1, extracted
     - +9.8
     - +6.9
     - -14.9
     - 0
     - 9

The hold miss sat on the same scan hop as in route-5's round 1. The path
report of that hop at FF, before and after the round, shows why:

.. list-table::
   :header-rows: 1

   * - ``u_split.output_slot[2]`` QN
     - Before the round
     - After E1b's round
   * - Load on QN (fanout 2)
     - 17.2 fF
     - 1.1 fF
   * - QN delay, then the HB4xp67 delay cell
     - 57.4 ps, 55.1 ps
     - 28.5 ps, 35.5 ps
   * - Capture clock at ``slot_active[24]`` CLK
     - 258.4 ps
     - 249.9 ps (trunk drivers made SLVT)
   * - Hold slack
     - +29.1 ps
     - -14.9 ps

The round's setup repair buffered the functional loads of QN onto a net of
their own. The QN net kept its extracted parasitics of 17.2 fF, because a
net whose pins change keeps its old parasitics in OpenSTA, so hold repair
saw the hop as slow as before and left it; routed, QN drove 1.1 fF and the
hop lost 44 ps. The estimate of changed nets had run only once, before the
repairs. The round now estimates every net whose pins differ from the
routed block's again after setup repair and after each hold step.

E1c: the same inputs with that script. It estimated 38 nets after the tree
edits, 206 after setup repair and 303 after each hold step, and still
changed the same 213 cells, routed the same 4,715 nets with the same
7,967 violations in the first pass, and read the same -14.9 ps at FF once
extracted. ``est::estimate_parasitic_net`` replaces a net's parasitics but
does not make timing compute the delays through it again: on route-4's
block, with the far load of that QN buffered off by hand, the hop's hold
slack stayed at 27.87 ps after the estimate and read 23.36 ps after
``sta::delays_invalid``. The estimates are now followed by a new delay
calculation.

E1d: the same inputs with that script (commit 8aee785). With the delays
computed again, its repairs changed 211 cells, took 2,500 neighbours and
routed 4,643 nets again. The router's second pass left 535 violations and
then stopped with DRT-1231 at another flop's scan-enable pin:

::

   [ERROR DRT-1231] Pin u_accum.u_collect.complete_q\[37\]$_SDFF_PN0_/SE does not have access point
   eco: DRT-1231 at u_accum.u_collect.complete_q\[37\]$_SDFF_PN0_, 74 more wires taken off around it, routing again

The retry ran in the same session. Both DRT-1231 stops of eco-1 were at
SE pins, which hang on the scan-enable distribution nets, and a neighbour's
nets are taken off with all their pins; whether those large nets are the
cause has not been checked. E1d's end, and its extracted hold, are not in this record:
the session ended its runs before them.
