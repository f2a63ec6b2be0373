# Metal revision 2: scan_en's hold in the shift mode, with revision 1's
# changes first, in the same order, so that they take the same spares.

# Each scan input gets a spare buffer in front of the first scan flop of its
# chain. Release 1.1 left these inputs +5.95 ps of hold at FF in a flat top
# and +4.64 ps on the Liberty model (accept/top_ff.log, scan_ group). On
# the placed base, a spare BUFx2 with its wires took 18 to 36 ps at FF on
# placement estimates, well above the 4 ps that +10 and +8 need.
delay scan_in[0] BUFx2
delay scan_in[1] BUFx2
delay scan_in[2] BUFx2
delay scan_in[3] BUFx2
delay scan_in[4] BUFx2
delay scan_in[5] BUFx2
delay scan_in[6] BUFx2
delay scan_in[7] BUFx2
delay scan_in[8] BUFx2
delay scan_in[9] BUFx2
delay scan_in[10] BUFx2
delay scan_in[11] BUFx2
delay scan_in[12] BUFx2
delay scan_in[13] BUFx2
delay scan_in[14] BUFx2
delay scan_in[15] BUFx2
delay scan_in[16] BUFx2

# prb_credit, the one input of the prb_ group, read +9.86 ps flat and
# +7.83 ps on the Liberty model at FF in run metal-1 (accept/top_ff.log),
# short of +10 and +8, with +309 ps of setup at SS. It fans out to five
# gates behind its port buffer, so the spare goes between the port and the
# buffer.
port prb_credit BUFx2

# scan_en drives eight flops of the ring node beside its pin, and the root
# buffer of its tree, from the port itself: the flow buffers no port under
# case analysis, and the shift mode, where the enable switches, is not
# repaired by the stages. Timed in that mode, the eight flops' SE pins read
# -12.5 to -15.9 ps of hold at FF and down to -19.9 ps at SS in the tree
# stage's database (placement estimates), and the ring node's flops behind
# the root buffer +0.9 ps at FF. A chain of three spares between the port
# and all its loads delays the whole enable tree by about 35 ps at FF, with
# more than 3 ns of setup slack left in the mode, and gives the port a
# buffer of its own.
port scan_en BUFx2 BUFx2 BUFx4
