# Settings for bad_held.v: the register that must hold in test mode
set scan_exclude {u_hold.value*}
