// Period count that cases preset, and its restart
`verilator_config

public_flat_rw -module "refgen" -var "period"
public_flat_rd -module "refgen" -var "restart"
