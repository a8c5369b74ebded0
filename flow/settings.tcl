# Tumen-BTP flow settings, read by every stage (Yosys and OpenROAD)

set design tumen_btp
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# platform
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46}

proc cell_libs {corner vts} {
  global lib_dir
  set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  set files {}
  foreach vt $vts {
    dict for {group date} $dates {
      set name $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib
      if {[file exists $name.gz]} { append name .gz }
      lappend files $name
    }
  }
  return $files
}

# Macro Liberty is typical only; the SDC derates it by 10% at every corner.
set macro_libs {}
foreach master $macro_masters { lappend macro_libs $lib_dir/$master.lib }

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tie_hi {TIEHIx1_ASAP7_75t_L H}
set tie_lo {TIELOx1_ASAP7_75t_L L}

# synthesis
set synth_vts {L}
set synth_period_ps 941
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# floorplan
set target_utilization 0.53
set aspect_ratio 1.5
set core_margin 2.16
set macro_keepout 1.0
set bank_row_span 170.0
set bank_channel 8.0
set lane_cluster {40.0 35.0}
set lane_groups {lane eb rst_lane}
set pin_layers {M4 M5}
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set tap_distance 25

# scan
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set core_chains 11
set scan_strip 10.0

# placement
set place_density 0.62
set cell_padding 1

# clock tree
# Repeaters on long trunk wires. Without them a 1,030-register gate got a three-level tree
# whose level-two wires spread its leaves over 36 ps at FF.
set clock_buffer_distance 30
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_gate_cell ICGx2_ASAP7_75t_SL
set macro_clock_gate_cell ICGx5_ASAP7_75t_SL
set clock_cluster_size 20
# Leaf nets of 40 um reached 61 ps of slew at TT after routing (limit 60), most of it in the wire.
set clock_cluster_diameter 25
# core_clk sinks within this of the latest at SS, before routing (ps)
set clock_skew_budget 65
set clock_delay_cell BUFx4_ASAP7_75t_SL

# timing repair (ps)
# margin for the legalization that follows repair
set setup_margin 15
# Hold is repaired only with the trees built. At 20 ps this margin alone put 9,140 endpoints
# under repair, against 1,303 real misses, so it is kept small and the misses that routing
# adds are repaired on extracted parasitics in the ECO.
set tree_hold_margin 4
set max_repair_utilization 70
# Slew came out up to 35% over its global-route estimate after detailed routing (431 ps
# against the 320 ps limit at SS), so design repair after the tree aims that much lower (%).
set slew_margin 35

# Global router capacity left free per layer. M2 and M3 keep more room for pin access,
# since they carry most of the short nets (32% and 24% demand at 0.25).
set routing_adjustments {M2 0.5 M3 0.4 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# ECO on the routed database (ps): a mode is repaired when a hold slack falls under the floor,
# and then up to the margin
set eco_hold_floor 1
set eco_hold_margin 4
set cut_resistance {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# fill, in both flavours: the filler placer matches each gap's implant
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# OpenROAD and other tools share the machine
set threads 8
