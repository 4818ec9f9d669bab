# Hand-off views of the final database

# One session per corner, because with both loaded the fast view gets the
# slow clock-to-output and would hide hold misses at the chip level.
set corner $::env(TOU_CORNER)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# Where the kit has two dates of one library (SIMPLE RVT at FF), the older
# one is the flow's, as the platform lists it.
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $library_dir/fakeram7_64x256.lib
read_db $::env(TOU_ODB)
read_sdc constraints/tou_views.sdc
read_spef $::env(TOU_SPEF)
set_propagated_clock [all_clocks]

# The model carries the block's own clock latency, from the clk pin.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tou_[string tolower $corner] $::env(TOU_VIEWS)/tou_[string tolower $corner].lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(TOU_VIEWS)/tou.lef
}
