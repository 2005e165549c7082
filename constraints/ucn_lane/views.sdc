# ============================================================================
# views.sdc  Lane constraints for the top's timing views
# ============================================================================

# The views are written from the routed lane with propagated clocks, so the
# tree's insertion delay lies in every clocked arc. The test pins stay free
# as in the flow, which keeps the scan arcs in the views.
set ::clock_tree_built 1
set ::sdc_view 1
source [file join [file dirname [info script]] flow.sdc]
