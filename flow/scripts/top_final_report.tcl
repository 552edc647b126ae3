# Before the final report: the test_mode buffer joins the supply nets
#
# Its dont_touch keeps it through the placer's buffer removal, but also keeps
# global_connect off its supply pins (ODB-0383), which left them on no net in
# run route-10. The report's global_connect follows this hook.

foreach inst [get_cells test_mode_buffer*] {
    unset_dont_touch $inst
}
