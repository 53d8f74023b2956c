# SUPPLY CONNECTIONS
# The flow stops here when a macro or a row does not reach the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
