load_upf [file join [file dirname [info script]] .. .. constraints vdec.upf]
set_isolation iso_stale -domain u_core/PD_CORE -applies_to outputs \
    -isolation_signal core_isolate -isolation_sense high -clamp_value 0 -location parent
