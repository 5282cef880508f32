source flow/$design/clock.tcl

# SRAM clock branch
# The stack store's SRAMs leave the register tree and get a branch of their own, which takes its clock from the
# register tree at the level that leaves them at least sram_advance ahead of their hold registers at the slow
# corner. The one tree level that sram_clock_ahead gives is not enough for a read access of 7.27 to 7.58 ns, and
# a branch off the root clocks them 1.7 ns ahead, more than twice what the read needs. The specification's read
# budget asks for 0.5 ns of setup credit, which takes about 0.7 ns of advance. The reference and previous-row
# SRAMs keep the one level, as in the low-power revision.
set branch_masters [list $stack_macro]
set branch_clock_pin A_CLK
set sram_advance 0.7
