# Extracted parasitics at each corner, on the extraction rules that sign-off
# takes for it: the slow corner on the kit's maximum RC rules, the fast one on
# its minimum rules and the typical one on the nominal rules. With the
# platform's single rule file the ECO saw an SRAM output at under its 27.56 fF
# limit and a diode chain under 0.75 ns that sign-off read at 29.19 fF and
# 0.796 ns (run 013).
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rc_rules {ss max tt nom ff min}
# Via resistances in ohms a cut, as sign-off's extraction sets them
set rc_via_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# Writes one SPEF a corner: files is a list of corner and file pairs.
# Extraction drops the router's patches from the database in memory, so a
# session writes its database before it calls this.
proc write_corner_spefs {files} {
  global rc_rules_dir rc_rules rc_via_resistances
  set tech [ord::get_db_tech]
  foreach {layer ohms} $rc_via_resistances {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "rc: no layer $layer"
    }
    $tech_layer setResistance $ohms
  }
  if {![info exists ::rc_process_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::rc_process_corner 1
  }
  foreach {corner file} $files {
    set rules $rc_rules_dir/rules.openrcx.sky130A.[dict get $rc_rules $corner].calibre
    if {![file exists $rules]} {
      error "rc: no extraction rules $rules"
    }
    extract_parasitics -ext_model_file $rules
    write_spef $file
  }
}
