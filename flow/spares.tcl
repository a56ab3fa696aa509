# Spare cells

# cluster content: master and count
set spare_kinds {
  sg13g2_nand2_1 3
  sg13g2_nor2_1 3
  sg13g2_inv_1 2
  sg13g2_inv_4 1
  sg13g2_buf_1 1
  sg13g2_buf_4 1
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_xor2_1 1
  sg13g2_mux2_1 1
  sg13g2_sdfrbpq_1 2
}
# One cluster for every 21,500 um2 of logic placed before they go in: 40 for
# the six-lane block (859,417 um2 at 120 MHz, 861,181 um2 at 140 MHz) and 43
# for psa7 (918,043 um2).
set spare_cluster_area 21500
set spare_prefix spare_
set spare_tie_fanout 8

proc is_spare {inst} {
  return [string match "$::spare_prefix*" [$inst getName]]
}

# Every cell belongs to the region of its unit: the lanes by their own
# number, the loader with the basis input, and all else to the west region.
proc spare_region {name} {
  if {[regexp $::lane_cells_regexp $name -> lane]} {
    return lane$lane
  }
  if {[string match u_loader.* $name] || [string match u_basis_input.* $name]} {
    return loader
  }
  return west
}

# Cluster sites come from a weighted k-means over the placed logic of each
# region, so that each region gets clusters in proportion to its cell area.
# SPARE_LANE_CLUSTERS=0 keeps them out of the lane regions and shares the same
# total over the others, so that the tree keeps every spare flop. It is for
# measurements such as run r15 and stays unset in every release.
proc spare_sites {work_file} {
  set block [ord::get_db_block]
  set stream [open $work_file w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $::fill_cells || [is_spare $inst]} {
      continue
    }
    lassign [inst_center $inst] x y
    puts $stream [format "%s %.2f %.2f %.3f" [spare_region [$inst getName]] [um $x] [um $y] \
      [expr {[um [$master getWidth]] * [um [$master getHeight]]}]]
  }
  close $stream
  set options [list --area-per-cluster $::spare_cluster_area]
  if {![env_or SPARE_LANE_CLUSTERS 1]} {
    lappend options --no-lane-clusters
  }
  set sites {}
  foreach line [split [string trim [exec python3 $::flow_dir/../scripts/spare_sites.py $work_file \
      {*}$options]] "\n"] {
    lappend sites $line
  }
  return $sites
}

# Inputs go to tie cells of the cluster, at most eight loads a tie, so that a
# metal change can lift any one of them. A spare flop sits in a scan chain
# like every other flop and takes the root clock, so the tree balances it.
proc insert_spare_clusters {report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set clock_net [[$block findBTerm clk] getNet]
  set scan_enable [scan_enable_net]
  set low_master [$db findMaster sg13g2_tielo]
  set high_master [$db findMaster sg13g2_tiehi]
  set sites [spare_sites $::report_dir/spare_cells.txt]
  set stream [open $report w]
  puts $stream [format "%-10s %-8s %10s %10s %6s %10s" cluster region x y cells area]
  set total_cells 0
  set total_area 0.0

  foreach site $sites {
    lassign $site region index x y
    set cluster $::spare_prefix${region}_$index
    set members {}
    set low_pins {}
    set high_pins {}
    foreach {master_name count} $::spare_kinds {
      set master [$db findMaster $master_name]
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block $master ${cluster}_[string range $master_name 7 end]_$copy]
        lappend members $inst
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          switch [$mterm getName] {
            CLK { $iterm connect $clock_net }
            SCE { $iterm connect $scan_enable }
            SCD { }
            RESET_B { lappend high_pins $iterm }
            default { lappend low_pins $iterm }
          }
        }
        if {[$master findMTerm SCD] ne "NULL"} {
          set q_net [odb::dbNet_create $block ${cluster}_[string range $master_name 7 end]_${copy}_q]
          [$inst findITerm Q] connect $q_net
        }
      }
    }

    set ties {}
    foreach {master pin loads} [list $low_master L_LO $low_pins $high_master L_HI $high_pins] {
      set kind [expr {$pin eq "L_LO" ? "low" : "high"}]
      for {set first 0} {$first < [llength $loads]} {incr first $::spare_tie_fanout} {
        set number [expr {$first / $::spare_tie_fanout}]
        set tie [odb::dbInst_create $block $master ${cluster}_tie${kind}_$number]
        set net [odb::dbNet_create $block ${cluster}_${kind}_$number]
        [$tie findITerm $pin] connect $net
        foreach iterm [lrange $loads $first [expr {$first + $::spare_tie_fanout - 1}]] {
          $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend ties $tie
      }
    }

    # two rows under the site, legalized with the rest below
    set cells [concat $members $ties]
    set row_width 0
    foreach inst $cells {
      incr row_width [[$inst getMaster] getWidth]
    }
    set row_width [expr {$row_width / 2}]
    set left [expr {[dbu $x] - $row_width / 2}]
    set cursor $left
    set row 0
    set area 0.0
    foreach inst $cells {
      set master [$inst getMaster]
      if {$row == 0 && $cursor - $left >= $row_width} {
        set row 1
        set cursor $left
      }
      $inst setLocation $cursor [expr {[dbu $y] - $row * [$master getHeight]}]
      $inst setPlacementStatus PLACED
      incr cursor [$master getWidth]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    puts $stream [format "%-10s %-8s %10.2f %10.2f %6d %10.2f" $cluster $region $x $y [llength $cells] $area]
    incr total_cells [llength $cells]
    set total_area [expr {$total_area + $area}]
  }
  puts $stream [format "%d clusters, %d cells with their ties, %.2f um2" [llength $sites] $total_cells $total_area]
  close $stream
  global_connect
  puts "spares: [llength $sites] clusters, $total_cells cells, [format %.0f $total_area] um2"
}

# Once legal, spares and their ties stay where they are, and no repair may
# size or remove them. The flops take dont_touch only after the tree, whose
# builder does not accept a dont_touch sink.
proc hold_spares {with_flops} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst]} {
      continue
    }
    $inst setPlacementStatus FIRM
    if {$with_flops || [[$inst getMaster] findMTerm SCD] eq "NULL"} {
      $inst setDoNotTouch 1
    }
    incr count
  }
  return $count
}
