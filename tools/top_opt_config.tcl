# laypnr's repairs weigh area against period and stopped the top's setup repair at -0.18 ns with 130%
# of the cells' area still free (RSZ-9933). The band has room, so speed is priced higher. The setting
# is kept in the database and holds for every later step and the ECO rounds.
set_opt_config -area_per_period 20

# Repairs otherwise hang logic on an input port's net beside its buffer, as they did on four cfg_data
# ports, and sign-off wants a buffer between every switching port and its logic.
set_opt_config -keep_port_buffers 1
