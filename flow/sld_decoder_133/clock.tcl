# SRAM clock branches
# The SRAMs leave the register tree and get a branch of their own from its root, so that they are clocked about
# 0.7 ns ahead of the registers that capture their read data. At 7.50 ns the read access of the slow corner
# leaves too little of the period for the half select and the hold register's setup, while the SRAM inputs have
# over a nanosecond to spare.
set sram_clock_pin A_CLK
