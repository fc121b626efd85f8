# ECO 1's own settings for the ECO stage (flow/eco.tcl), which sources this file where it
# sources a revision's patch
source $::env(ECO_PATCH_TCL)

# no diode rounds in the stage: the antenna stage that follows repairs with the fill out
set antenna_rounds 0
