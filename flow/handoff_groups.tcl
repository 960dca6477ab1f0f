# Port groups of the interface slack table, shared by the hand-off timing and its plain check

set port_groups [dict create \
  pix_in_*          [list -from [get_ports pix_in_*]] \
  pix_rst_n         [list -from [get_ports pix_rst_n]] \
  rep_out_*         [list -to [get_ports rep_out_*]] \
  {s_axi_* inputs}  [list -from [get_ports -filter "direction == input" s_axi_*]] \
  {s_axi_* outputs} [list -to [get_ports -filter "direction == output" s_axi_*]] \
  cfg_rst_n         [list -from [get_ports cfg_rst_n]]]

# Worst setup and hold slack of each group, one line a group: name, setup, hold (ns, tab-separated)
proc write_group_slack {file} {
  set channel [open $file w]
  dict for {group selection} $::port_groups {
    set row [list $group]
    foreach side {max min} {
      set paths [find_timing_paths {*}$selection -path_delay $side -group_path_count 1]
      if {![llength $paths]} {
        close $channel
        file delete $file
        error "no constrained $side path for $group"
      }
      lappend row [format %.4f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]]
    }
    puts $channel [join $row \t]
  }
  close $channel
}
