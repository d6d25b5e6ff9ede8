# The lane's first scan flop gets its scan enable tied low.
/^ *SDFHx[0-9]_ASAP7_75t_[A-Z]* /,/);/{
  x
  /^tied$/{
    x
    b
  }
  x
  /\.SE(/{
    s/\.SE([^)]*)/.SE(1'b0)/
    x
    s/.*/tied/
    x
  }
}
