# ----------------------------------------------------------------------------
# handoff_sdc_bad.sed: one input delay of the lane raised
# ----------------------------------------------------------------------------
# The latest arrival of raw_data[11] goes from 488 to 688 ps, which the
# hand-off SDC check must see in the raw_in group at SS.
/-max .*\[get_ports {raw_data\[11\]}\]$/s/^set_input_delay 488\.0000 /set_input_delay 688.0000 /
