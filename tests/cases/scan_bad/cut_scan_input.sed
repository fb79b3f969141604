# The scan input of clk_ctl's front-end gate enable, cut wherever stitching put it
/\\u_clk_ctl\.enable_front_reg /,/;/ s/\.SCD([^)]*)/.SCD()/
