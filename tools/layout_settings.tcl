# laypnr's own settings for every layout stage, sourced by flow/setup.tcl
# when LAYOUT_SETTINGS names this file (tools/layout.mk). They are kept in
# the database, and set again at each stage.

# The repair's cures against crosstalk stay off. In release 1.0 they
# sharpened the edges of every net of the top, which holds hardened blocks,
# to laypnr's own 71 ps noise target (RSZ-9972, RSZ-9976), and repair_design
# put 7,741 buffers on 7,412 nets at global routing, nearly all of them
# short nets in the band. Sign-off times without crosstalk and sets no
# noise limit; the Liberty and SDC limits of slew, capacitance and fanout
# are still repaired.
set_signoff_parts -noise_cures 0
