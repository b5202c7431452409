# Runs patch_view (flow/ogm_slice_views/patch_view.tcl) on a small case:
# VIEW_PATCH_MODEL, VIEW_PATCH_TABLE, VIEW_PATCH_OUT.
source [file join [file dirname [info script]] .. flow ogm_slice_views patch_view.tcl]
if { [catch { patch_view $env(VIEW_PATCH_MODEL) $env(VIEW_PATCH_TABLE) $env(VIEW_PATCH_OUT) } summary] } {
  puts "view-patch: FAIL $summary"
  exit 1
}
foreach line $summary {
  puts "view-patch: $line"
}
puts "view-patch: PASS $env(VIEW_PATCH_OUT)"
