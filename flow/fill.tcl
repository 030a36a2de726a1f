# Filler cells in every gap of the rows

set results $::env(PNR_RESULTS)
read_db $results/10_detail_route.odb

# Plain fillers only: the routing is done, and decap cells would bring M1
# shapes that the router has not seen.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $results/11_fill.odb
write_def $results/11_fill.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $results/11_fill.v
