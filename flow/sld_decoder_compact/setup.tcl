source flow/$design/setup.tcl

# die and core of the compact derivative
# Sized from revision B's netlist for at least 65 % starting utilization at 1.6 to 1 within the derivative's
# die area, as derived in the floorplan document. The margins are those of the base.
set die_box_um {0 0 2582.40 1614.06}
set core_box_um {19.20 18.90 2563.20 1595.16}
