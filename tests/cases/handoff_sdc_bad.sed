# ----------------------------------------------------------------------------
# handoff_sdc_bad.sed: one input delay of the lane raised
# ----------------------------------------------------------------------------
# The latest arrival of raw_data[11] goes from 600 to 800 ps, which the
# hand-off SDC check must see in the raw_in group at SS.
/-max .*\[get_ports {raw_data\[11\]}\]$/s/^set_input_delay 600\.0000 /set_input_delay 800.0000 /
