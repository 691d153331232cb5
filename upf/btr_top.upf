# ============================================================================
# btr_top.upf  Power intent of the top and its tiles
# ============================================================================

upf_version 2.0

set_design_top btr_top

# ----------------------------------------------------------------------------
# Supply ports and nets
# ----------------------------------------------------------------------------

create_supply_port VDD
create_supply_port VDD_BT
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_BT
create_supply_net VSS

connect_supply_net VDD    -ports VDD
connect_supply_net VDD_BT -ports VDD_BT
connect_supply_net VSS    -ports VSS

# ----------------------------------------------------------------------------
# Power domains
# ----------------------------------------------------------------------------

create_power_domain TOP -include_scope
create_power_domain BT  -elements {u_tile_g0 u_tile_g1 u_tile_g2 u_tile_g3 u_tile_g4 u_tile_g5 u_tile_g6 u_tile_g7}

set_domain_supply_net TOP -primary_power_net VDD    -primary_ground_net VSS
set_domain_supply_net BT  -primary_power_net VDD_BT -primary_ground_net VSS

# ----------------------------------------------------------------------------
# Power states
# ----------------------------------------------------------------------------

# Both rails have one voltage, so no level shifters are needed. VDD_BT is
# switched by the package regulator, outside the design.
add_port_state VDD    -state {ON 0.70}
add_port_state VDD_BT -state {ON 0.70} -state {OFF off}
add_port_state VSS    -state {ON 0.0}

create_pst btr_top_pst -supplies {VDD VDD_BT VSS}
add_pst_state mission -pst btr_top_pst -state {ON OFF ON}
add_pst_state test    -pst btr_top_pst -state {ON ON  ON}

# ----------------------------------------------------------------------------
# Isolation
# ----------------------------------------------------------------------------

# None is inserted. Every tile output meets a clamp gate in the RTL of the
# top, held closed by an always-on register while VDD_BT is off.
