# ------------------------------------------------------------------
# hold_share.tcl    hold-buffer share of the standard-cell area
# ------------------------------------------------------------------

source flow/checks/corner.tcl

set database [need_file [need_env CHECK_DB] "database"]
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set names   [need_env HOLD_BUFFER_NAMES]
set masters [need_env HOLD_BUFFER_MASTERS]

proc matches {patterns value} {
    foreach pattern $patterns {
        if {[string match $pattern $value]} { return 1 }
    }
    return 0
}

# ------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------

# Fill, decap and tap cells hold no logic and are left out of the
# standard-cell area, as in the sign-off placement figures.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set by_master {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {[string match *decap* [$master getName]] || [string match *fill* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[matches $names [$inst getName]] || [matches $masters [$master getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr by_master [$master getName]
    }
}
if {$cell_area == 0.0} {
    error "cannot run: $database holds no standard cells"
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

puts "hold buffers of $database: instances named $names or of $masters"
dict for {master count} $by_master {
    puts [format "  %-28s %6d" $master $count]
}
set share [expr {100.0 * $hold_area / $cell_area}]
set limit [need_env HOLD_SHARE_MAX_PCT]
set passed [expr {$share < $limit}]
puts [format "%-5s hold-buffer share %.2f %%  limit below %s %%  %d cells, %.0f of %.0f um2" \
    [expr {$passed ? "PASS" : "FAIL"}] $share $limit $hold_count $hold_area $cell_area]
if {!$passed} {
    exit 1
}
