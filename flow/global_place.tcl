# ----------------------------------------------------------------------------
# global_place.tcl    Routability-driven global placement and scan stitch
# ----------------------------------------------------------------------------

source flow/settings.tcl
set reports [stage_reports 4_global_place]
read_stage $design_dir/3_pdn.odb
routing_layers

# Timing-driven placement weights the nets of failing paths, so that the
# storage paths that set sign-off's setup are not strung across the die.
# On the same floorplan it took setup at global route, before repair, from
# -2.084 to -0.392 ns, and the wire length from 12.62 to 11.10 m (run
# trial-12, section 4).
global_placement -routability_driven -timing_driven -density $place(density) \
  -pad_left $place(pad_left) -pad_right $place(pad_right)
write_db $design_dir/4_1_placed.odb

# Wire length alone leaves a macro read register anywhere between its pin
# and its loads, and the shared load enable drew the lane buffer and flag
# copy registers to their loads, up to 556 um from the pins (run read-1). The
# registers and their read paths are moved to the pins here, and regions
# hold them there through detailed placement. Placement itself gets no
# regions, because with them it diverges at the first iteration (GPL-0304).
exec openroad -python -exit scripts/read_registers.py \
  $design_dir/4_1_placed.odb $design_dir/4_2_read.odb $reports/read_registers.rpt \
  >@ stdout 2>@ stderr

# Chains are stitched by location, so only after the cells have one
exec openroad -python -exit scripts/scan_stitch.py \
  $design_dir/4_2_read.odb $design_dir/4_global_place.odb $reports/chains.rpt \
  >@ stdout 2>@ stderr
