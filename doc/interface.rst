Solleret-ITU interface
======================

Every port is registered inside the block. Valid and ready handshakes follow
the usual rule: a transfer completes at a rising edge of ``clk`` at which
valid and ready are both high. A valid, once high, stays high with its data
stable until the transfer completes. Ready may rise and fall at any time.
Minimum delays are 0.

Ports
-----

=====================  ====  =====  =====  ==========================================
port                   dir   width  edge   function
=====================  ====  =====  =====  ==========================================
clk                    in    1      north  core clock, 943 ps
rst_n                  in    1      north  core reset, active low, asynchronous assert
pclk                   in    1      north  APB clock, 5 ns, asynchronous to clk
presetn                in    1      north  APB reset, active low, asynchronous assert
ray_valid              in    1      west   ray offered
ray_ready              out   1      west   ray accepted when both high
ray_origin             in    96     west   world-space origin (x, y, z)
ray_direction          in    96     west   world-space direction
ray_tmin               in    32     west   interval start
ray_tmax               in    32     west   interval end
ray_tag                in    12     west   returned with the result
ray_instance           in    16     west   instance index
res_valid              out   1      east   result offered
res_ready              in    1      east   result taken when both high
res_origin             out   96     east   object-space origin
res_inv_direction      out   96     east   reciprocals of the object-space direction
res_tmin               out   32     east   t_min of the ray, unchanged
res_tmax               out   32     east   t_max of the ray, unchanged
res_hit                out   4      east   bit c set when child c is hit
res_order              out   8      east   child indices, nearest first, 2 bits each
res_tag                out   12     east   tag of the ray
l1_req_valid           out   1      south  line request offered
l1_req_ready           in    1      south  request taken when both high
l1_req_addr            out   40     south  byte address of the record
l1_req_id              out   6      south  cache index of the line
l1_rsp_valid           in    1      south  response beat offered
l1_rsp_ready           out   1      south  beat taken when both high
l1_rsp_id              in    6      south  line of the beat
l1_rsp_beat            in    2      south  third of the record: 0, 1 or 2
l1_rsp_data            in    256    south  beat data
bus_in                 in    288    south  L1 return bus, from the south
bus_out                out   288    north  the same bus, two clk cycles later
apb_psel               in    1      north  APB select
apb_penable            in    1      north  APB enable
apb_pwrite             in    1      north  APB write
apb_paddr              in    12     north  APB byte address
apb_pwdata             in    32     north  APB write data
apb_prdata             out   32     north  APB read data
apb_pready             out   1      north  APB ready
apb_pslverr            out   1      north  APB error
scan_en                in    1      north  scan shift enable
scan_in                in    17     north  scan chain inputs
scan_out               out   17     north  scan chain outputs
=====================  ====  =====  =====  ==========================================

Port timing at the block's pins counts from the mean clock arrival at the
registers.

==========================  ===========  =======================
interface                   clock        input and output delay
==========================  ===========  =======================
ray, result                 clk          380 ps
L1 request and response     clk          470 ps
bus pass-through            clk          520 ps
APB                         pclk         2.5 ns
scan (shift mode)           both         2.5 ns
==========================  ===========  =======================
