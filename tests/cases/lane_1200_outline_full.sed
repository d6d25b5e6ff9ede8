# Bad input for the 1.2 GHz lane's floorplan: every INVx1 of the netlist
# grows to INVx5, which takes it past the budget of the largest outline.
s/\bINVx1_ASAP7_75t_/INVx5_ASAP7_75t_/g
