# every supply reaches every rail and macro pin; cells are checked once they are placed
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
