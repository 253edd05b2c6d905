# The ECO stage's first detailed route is replaced by the router's stop on a pin without access (DRT-1231), so
# that the fallback runs: the wires of the new cells' neighbours are taken away and the router runs again.
s/if {\[catch {detailed_route -output_drc \$drc_file -verbose 1} message\]} {/if {[catch {error "\\[ERROR DRT-1231\\] forced by the fallback probe"} message]} {/
