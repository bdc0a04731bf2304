# laypnr's hold repair keeps slack in hand at every end that already meets the margin, and on the
# near-critical paths that hand-out costs setup, so it repairs the ends under the margin alone
set ::hold_repair_options {-hold_missed_only}
