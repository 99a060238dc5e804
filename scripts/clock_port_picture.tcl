# Picture of a clock port's net and its loads, in a placed database
#
#   DB=X.odb PORT=ring_clk AREA="0 0 30 225" WIDTH=300 OUT=X.png \
#     QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit scripts/clock_port_picture.tcl
#
# The port's net is selected (its flylines drawn) and its loads highlighted;
# supply nets and tracks are hidden. AREA is x0 y0 x1 y1 in um.
foreach name {DB PORT AREA WIDTH OUT} {
  if {![info exists ::env($name)]} {
    puts "clock_port_picture: $name is not set"
    exit 1
  }
}
read_db $::env(DB)
set block [ord::get_db_block]
set bterm [$block findBTerm $::env(PORT)]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  puts "clock_port_picture: no port $::env(PORT) with a net"
  exit 1
}
set net [$bterm getNet]
foreach control {"Nets/Power" "Nets/Ground" "Tracks/Pref" "Tracks/Non Pref"} {
  gui::set_display_controls $control visible false
}
select -type Net -name [$net getName] -highlight 0
foreach iterm [$net getITerms] {
  gui::highlight_inst [[$iterm getInst] getName] 2
}
save_image -area $::env(AREA) -width $::env(WIDTH) $::env(OUT)
exit
