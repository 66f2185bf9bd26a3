# Layer adjustment
# With the platform's 0.25 on every layer, global routing put 69% of the wire on M2 and M3, and
# detailed routing met 32,591 violations after its first pass, nearly all on M2 and M3, and needed
# an hour for that pass (run T8). Less room on M2 and M3 sends wire up. The spine's horizontal
# layers bound how much: after T8's global routing the spine used about 37% of its M2 tracks on
# average and 63% at the 95th percentile, and its M4 and M6 29% and about 8% (a guide-count
# estimate). With 0.6 of M2 and 0.35 of M4 taken (run T11), M2's excess did not fit on M4, and bus
# nets in the spine's middle took detours of up to 600 um through the column gaps (setup -1,163 ps
# at SS). Here M2 keeps 60% of its tracks, the spine's M2 excess moves to M4 and M6, which keep the
# platform's 75%.
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.4
