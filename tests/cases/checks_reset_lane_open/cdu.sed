# u_lane3's reset pin is left open.
/cdu_lane u_lane3 /,/);/s/\.rst_n([^)]*)/.rst_n()/
