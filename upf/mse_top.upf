# Power intent of the migration stream engine
upf_version 2.1

# Supplies
create_supply_port VDD -direction in
create_supply_port VDDM -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDDM
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDDM -ports VDDM
connect_supply_net VSS -ports VSS

create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_MIGRATION -function {power VDDM} -function {ground VSS}

# Domains. The migration rail is switched at the chip's regulator, so the
# block holds no power switch.
create_power_domain PD_TOP -include_scope -supply {primary SS_AON}
create_power_domain PD_CORE -elements {u_core} -supply {primary SS_MIGRATION}

# Isolation. The kit has no isolation cell, so the project clamps every
# partition output with an AND2 of ordinary cells in the strip (the mse_clamp
# instances). These strategies describe those clamps, and no cell is inserted
# for them. The power controller drives the functional clamps low while the
# migration rail is off; the scan outputs open with test_mode alone, so they
# stay low in functional mode whatever the rail.
set_isolation ISO_CORE_OUT -domain PD_CORE -applies_to outputs \
  -exclude_elements {u_core/scan_out} \
  -isolation_supply SS_AON -clamp_value 0 \
  -isolation_signal clamp_n -isolation_sense low \
  -location parent \
  -instance {{u_clamp_rreq clamp_n} {u_clamp_cpl clamp_n} {u_clamp_wr clamp_n} {u_clamp_status clamp_n}}

set_isolation ISO_CORE_SCAN -domain PD_CORE -elements {u_core/scan_out} \
  -isolation_supply SS_AON -clamp_value 0 \
  -isolation_signal test_mode -isolation_sense low \
  -location parent \
  -instance {{u_clamp_scan clamp_n}}

# Power states
add_power_state SS_AON \
  -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}}

add_power_state SS_MIGRATION \
  -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}

add_power_state PD_TOP \
  -state RUN {-logic_expr {SS_AON == ON && SS_MIGRATION == ON}} \
  -state MIGRATION_OFF {-logic_expr {SS_AON == ON && SS_MIGRATION == OFF}}
