# ------------------------------------------------------------------
# rc.tcl    wire parasitics of the estimates, IHP SG13G2
# ------------------------------------------------------------------

# Own values in place of the platform's setRC.tcl, derived from the
# parasitic correlation on run R10 (make correlation). The factors in
# the comments are against the platform's values, resistance first.
# Resistance in kohm per um, capacitance in pF per um at the slow
# corner. The fast corner takes the same resistance and its capacitance
# scaled as the final extraction scales it (0.88 against 1.12), so that
# hold is not estimated on slow-corner loads.

proc set_estimate_rc {corner scale} {

    # Routing layers. Resistance is the fit to the extracted wires, about
    # 0.44 ohm per um on every thin metal. Capacitance is the fit on
    # Metal2 and Metal3, and the fit plus 5% on Metal4 and plus 20% on
    # Metal5. That is the least margin tried at which none of the 50
    # worst extracted setup paths times better at global route, because
    # the long Metal5 nets on those paths load more than the layer's
    # mean.
    foreach {layer resistance capacitance} {
        Metal1 8.54576E-03 1.00000E-10
        Metal2 4.41123E-04 1.64216E-04
        Metal3 4.39838E-04 1.98373E-04
        Metal4 4.40103E-04 1.96582E-04
        Metal5 4.39845E-04 2.75235E-04
    } {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance \
            -capacitance [expr {$capacitance * $scale}]
    }

    # Vias, about 20 ohm each between thin metals as extracted, ten
    # times the platform's
    foreach {via resistance} {
        Via1    2.0E-2
        Via2    2.0E-2
        Via3    2.0E-2
        Via4    2.0E-2
        TopVia1 0.4E-3
        TopVia2 0.22E-3
    } {
        set_layer_rc -corner $corner -via $via -resistance $resistance
    }

    # Placement estimate, the median of extracted over estimated wire
    # across all routed nets (1.20 and 1.40 times the platform's
    # capacitance). Nets routed over several times their estimated
    # length stay up to five times above this, which no value per um
    # can follow.
    set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {2.07686E-04 * $scale}]
    set_wire_rc -corner $corner -clock  -resistance 2.48603E-03 -capacitance [expr {2.02737E-04 * $scale}]
}

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

set_estimate_rc slow 1.0
set_estimate_rc fast [expr {0.88 / 1.12}]
