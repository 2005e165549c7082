# ============================================================================
# shift.sdc  Block top, scan shift at 100 MHz
# ============================================================================

set ::sdc_mode shift
source [file join [file dirname [info script]] flow.sdc]
