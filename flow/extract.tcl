# Extraction of a routed DEF by OpenROAD, for the stages that judge hold on extracted wires. The layout
# tool's own extraction put about 14% more capacitance on the partition's nets than sign-off's, so a hold
# repair aimed at +11 ps by it ended at +9.2 ps in sign-off (run record *Hold repair in the partition*).
#   DEF    the routed layout          SPEF   the file to write
#   LEFS   the technology and cell LEFs, the technology first

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The technology LEF gives no via resistance, so the extractor would take each via as a short; the
# platform's RC settings give it in kilohms a cut (V1 to V8)
set platform $::env(PLATFORM_DIR)
set tech [ord::get_db_tech]
set file [open $platform/setRC.tcl]
set vias 0
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
    incr vias
  }
}
close $file
if {$vias == 0} {
  error "extract: no via resistance in $platform/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
puts "extract: [file size $::env(SPEF)] bytes in $::env(SPEF)"
