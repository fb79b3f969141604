# The scan enable of clk_ctl's front-end gate enable, tied low, so that its chain takes functional data there
/\\u_clk_ctl\.enable_front_reg /,/;/ s/\.SCE([^)]*)/.SCE(1'b0)/
