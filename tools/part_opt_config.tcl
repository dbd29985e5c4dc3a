# Repairs on the placed partition turned align_join's port buffer into an inverter and then merged it into
# the gates behind it, which sign-off's port buffer check fails. The setting is kept in the database and
# holds for every later step and the ECO rounds.
set_opt_config -keep_port_buffers 1
