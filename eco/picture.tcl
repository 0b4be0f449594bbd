# Layout picture of the ECO: the cells that it added, over the routed top
#
# The cells of the ECO's final DEF that the final DEF of its start layout does not hold are
# the ones that the edit, the repair and the routing round added. New registers are one
# colour and the other new cells another; the supply mesh and the partitions' blocked
# layers are hidden, as in the picture by clock region.

set build $::env(BUILD)
set kit $::env(FLOW_HOME)/platforms/asap7
set start_def $::env(ECO_START)/final.def
set eco_def $::env(ECO_DIR)/final.def
set image $::env(IMAGE)

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeregfile_64x64.lef
read_lef $build/rtm_lane/rtm_lane.lef

# Instance names of the start layout, from its COMPONENTS section
proc component_names {path} {
  set names [dict create]
  set file [open $path r]
  set inside 0
  while {[gets $file line] >= 0} {
    if {!$inside} {
      if {[string match "COMPONENTS *" $line]} {
        set inside 1
      }
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    if {[regexp {^\s*-\s+(\S+)\s} $line -> name]} {
      dict set names $name 1
    }
  }
  close $file
  if {!$inside} {
    error "picture: no COMPONENTS section in $path"
  }
  return $names
}
set start_cells [component_names $start_def]

read_def $eco_def
set block [ord::get_db_block]

set register_group 0
set logic_group 3
set registers 0
set others 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match FILLER* [$master getName]] \
        || [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  if {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
    gui::highlight_inst $name $register_group
    incr registers
  } else {
    gui::highlight_inst $name $logic_group
    incr others
  }
}
if {$registers + $others == 0} {
  error "picture: the ECO's DEF holds no cell that the start DEF does not"
}
puts "picture: [dict size $start_cells] start cells, $registers new registers and $others other new cells highlighted"

set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Layers/M1 Layers/M2 Layers/V1 Layers/M3 Layers/M4 Layers/M5} {
  lappend options -display_option [list $control false]
}
set die [$block getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image {*}$options -area $area -width 1200 $image
exit
