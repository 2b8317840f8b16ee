# IM2 canceller: read-select multicycle, modes func and mbist
#
# The register bank loads its read select when it takes a read and holds it until the port has
# taken the read word, six core edges later. That word comes from read_stage, loaded at the edge
# before, from unit_word, loaded at the edge before that: four edges after the select was loaded.
# The paths from the select into the AND-OR of the unit words therefore have two cycles; the data
# paths from the units keep one.
# tests/multicycle/run.sh reads every unit word through the port and checks at each read that
# the select stood for the three edges before it, and fails when a run moves it mid-read.
set_multicycle_path -setup 2 -from [get_cells {u_reg.read_select*_reg}] -to [get_cells {u_reg.unit_word*_reg}]
# Hold stays on the edge before the capture, as for a one-cycle path
set_multicycle_path -hold 1 -from [get_cells {u_reg.read_select*_reg}] -to [get_cells {u_reg.unit_word*_reg}]
