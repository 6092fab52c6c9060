# ----------------------------------------------------------------------------
# backend.mk: layout tool options of the back-end steps
# ----------------------------------------------------------------------------
# The flow scripts take these through the environment and pass them on
# unread, so that the scripts themselves keep to OpenROAD's commands.

# ---- Clock tree -------------------------------------------------------------
# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
# Buffers only, so every leaf net keeps the polarity of its root.
CTS_ARGS      = -max_skew 20 -no_inverters

# ---- Repair -----------------------------------------------------------------
SETUP_MARGIN  = 10
HOLD_MARGIN   = 10
HOLD_ARGS     = -max_buffer_percent 30

# ---- Detailed route ---------------------------------------------------------
# The SRAM pins stand half an M4 pitch off the lane's M4 tracks, so the router
# may move tracks to the pins and slide wires between tracks.
ROUTE_ARGS    = -spread_off_track
