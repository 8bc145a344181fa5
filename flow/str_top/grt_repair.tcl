source flow/common/vt_swap.tcl

# HOLD MARGIN AT GLOBAL ROUTE
# Hold was repaired with its margin on the built tree. Here repair only mends what fails. With a margin of
# zero or more it also pads every end that meets hold narrowly, and put 1,400 buffers on such ends for
# under 1 ps at the decoder credit inputs, whose window between setup and hold is narrow.
set ::env(HOLD_SLACK_MARGIN) -0.1
