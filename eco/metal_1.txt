# Metal revision 1: FF hold margin of the scan inputs
#
# Each scan input gets a spare buffer in front of the first scan flop of its
# chain, for the margin that the top owner reads at FF (accept/top_ff.log,
# scan_ group).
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
