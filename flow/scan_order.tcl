# ==============================================================================
# scan_order.tcl: chain order by clock arrival after the tree
# ==============================================================================

# A shift path from an early flop to a later one needs hold buffers, and
# one from a later flop to an earlier one needs none. Once the tree stands,
# each chain keeps its flops but visits them in bands of clock arrival, the
# latest band first, and within a band from flop to nearest flop.

proc chain_cell {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# The chain loads behind a net, through the buffers and inverters that
# repair put on it: scan inputs, lockup latch inputs and scan-out drivers.
proc chain_loads {net buffers_name} {
    upvar $buffers_name buffers
    set loads {}
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin  [[$iterm getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {($pin eq "SI" && [string match SDF* $master]) || [string match scan_lockup_* [$inst getName]]} {
                    lappend loads $iterm
                } elseif {[chain_cell $inst]} {
                    set output [lindex [lmap out [$inst getITerms] { expr {[$out isOutputSignal] ? $out : [continue]} }] 0]
                    set out_net [$output getNet]
                    if {$out_net eq "NULL"} continue
                    if {[llength [$out_net getBTerms]] && [string match scan_out* [[lindex [$out_net getBTerms] 0] getName]]} {
                        lappend loads $iterm
                    } else {
                        dict set buffers [$inst getName] $inst
                        lappend next $out_net
                    }
                }
            }
        }
        set nets $next
    }
    return $loads
}

proc output_net {inst} {
    set pin [expr {[string match scan_lockup_* [$inst getName]] ? "Q" : "QN"}]
    [$inst findITerm $pin] getNet
}

proc order_chains {} {
    set block [ord::get_db_block]
    set report_file $::env(BUILD_DIR)/scan_chains.txt
    set report [open $report_file w]
    puts $report "# chain length lockups inverting first last"
    set buffers [dict create]
    set moved 0

    for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
        # Walk the chain as stitched
        set head_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set loads [chain_loads $head_net buffers]
        set head_net [[lindex $loads 0] getNet]
        set members {}
        set latch ""
        set tail ""
        while {1} {
            if {[llength $loads] != 1} {
                error "scan chain $chain: [llength $loads] chain loads after [llength $members] cells"
            }
            set iterm [lindex $loads 0]
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] ni {SI D}} {
                set tail $iterm
                break
            }
            if {[string match scan_lockup_* [$inst getName]]} {
                set latch $inst
            } else {
                lappend members [list $inst [expr {$latch eq "" ? "clk" : "axi_clk"}]]
            }
            set loads [chain_loads [output_net $inst] buffers]
        }

        # Leaf clock nets, latest first; within a net from nearest to nearest
        set order {}
        foreach domain {clk axi_clk} {
            set groups [dict create]
            foreach member $members {
                lassign $member inst member_domain
                if {$member_domain ne $domain} continue
                set arrival [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] arrival_max_rise]
                set group [expr {int(floor($arrival / $::env(SCAN_ORDER_BIN)))}]
                dict lappend groups $group [list $inst $arrival]
            }
            set ranked {}
            dict for {group entries} $groups {
                set latest [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 1 }]]
                lappend ranked [list $latest $entries]
            }
            foreach group [lsort -real -decreasing -index 0 $ranked] {
                set left [lmap entry [lindex $group 1] { lindex $entry 0 }]
                while {[llength $left]} {
                    if {[llength $order]} {
                        lassign [[lindex $order end] getLocation] x y
                    } else {
                        lassign [[lindex $left 0] getLocation] x y
                    }
                    set best 0
                    set best_distance inf
                    for {set index 0} {$index < [llength $left]} {incr index} {
                        lassign [[lindex $left $index] getLocation] cx cy
                        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                        if {$distance < $best_distance} {
                            set best $index
                            set best_distance $distance
                        }
                    }
                    lappend order [lindex $left $best]
                    set left [lreplace $left $best $best]
                }
            }
            if {$domain eq "clk" && $latch ne ""} {
                lappend order $latch
            }
        }

        # Stitch again from scan_in through SI and QN to scan_out
        set net $head_net
        set previous ""
        foreach inst $order {
            if {$inst eq $latch} {
                [$inst findITerm D] connect $net
                [$inst findITerm CLK] connect [[$previous findITerm CLK] getNet]
                lassign [$previous getLocation] x y
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
            } else {
                set si [$inst findITerm SI]
                if {[$si getNet] ne $net} {
                    incr moved
                }
                $si connect $net
            }
            set net [output_net $inst]
            set previous $inst
        }
        $tail connect $net

        set flops [expr {[llength $order] - ($latch eq "" ? 0 : 1)}]
        set first [lindex $order 0]
        set last [lindex $order end]
        puts $report [format "%d %d %d %d %s %s" $chain $flops [expr {$latch eq "" ? 0 : 1}] \
            [expr {$flops % 2}] [$first getName] [$last getName]]
    }
    close $report

    # Buffers that drove scan inputs alone are left without loads
    set removed 0
    set again 1
    while {$again} {
        set again 0
        dict for {name inst} $buffers {
            set output [lindex [lmap out [$inst getITerms] { expr {[$out isOutputSignal] ? $out : [continue]} }] 0]
            set out_net [$output getNet]
            if {$out_net ne "NULL" && ([llength [$out_net getITerms]] > 1 || [llength [$out_net getBTerms]])} continue
            odb::dbInst_destroy $inst
            if {$out_net ne "NULL"} {
                odb::dbNet_destroy $out_net
            }
            dict unset buffers $name
            incr removed
            set again 1
            break
        }
    }
    puts "scan order: $moved scan inputs connected anew, $removed buffers left without loads removed"
}
