# ----------------------------------------------------------------------------
# backend.mk: layout tool options of the back-end steps
# ----------------------------------------------------------------------------
# The flow scripts take these through the environment and pass them on
# unread, so that the scripts themselves keep to OpenROAD's commands.

# ---- Clock tree -------------------------------------------------------------
# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
# Buffers only, so every leaf net keeps the polarity of its root.
CTS_ARGS = -max_skew 20 -no_inverters
