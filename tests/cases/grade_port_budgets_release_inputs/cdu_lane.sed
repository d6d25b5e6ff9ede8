# The lane's input budget in func back at the 1.0 grade's 600 ps
s/^\( *set input_budget\) 430$/\1 600/
