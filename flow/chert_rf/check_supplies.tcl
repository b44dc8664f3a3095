# every placed cell sits on a connected rail of each supply
check_power_grid -net VDD
check_power_grid -net VSS
