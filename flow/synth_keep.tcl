# Units keep their own modules, so every cell can be counted against its unit after ABC has renamed it.
foreach unit {dbc_ingress dbc_state_unit dbc_window dbc_payload dbc_distributor dbc_port_queue dbc_retire dbc_regs} {
    setattr -mod -set keep_hierarchy 1 "$unit\$*"
}
