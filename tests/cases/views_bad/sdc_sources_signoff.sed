# deliberate bad input: the hand-off SDC reads the sign-off command's own file again
1i\
source /opt/signoff/sdc.tcl
