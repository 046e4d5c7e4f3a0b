# Timing reading of the router's timer for the project's own analyses (flat timing, slice paths)
#
# The router's timer by default takes the inputs of a gate that carry one signal as switching
# together, which slows full adders' carry outputs by 10 to 12 ps a stage. The sign-off's timer
# times them one by one. On the same netlist and parasitics the router's timer then read an FFT
# path of the slice at +14.6 ps flat and +36.7 ps alone, where the sign-off's reads +123.0 ps; with
# this setting it reads +123.0 ps both ways (runs/flat-timing.rst).
set_joint_inputs 0
