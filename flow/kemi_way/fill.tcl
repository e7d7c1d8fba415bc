# kemi_way filler cells

source flow/common/setup.tcl
read_db build/kemi_way/5_5_eco.odb

# Plain fillers only. Decap cells carry M1 inside the cell that can come
# too close to wires already routed beside them.
# The placer wants fillers for the implant of each threshold flavour in
# use, and stops without them (DPL-0050).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
report_design_area

write_db build/kemi_way/6_1_fill.odb
