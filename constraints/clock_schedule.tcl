# Clock schedule

# Arrival of every register tree at the slow corner (ps)
set clock_nominal 320

# Scheduled groups
# Each row gives a group's name, its clock, the clock pins it holds, the
# intended arrival at the slow corner (ps) and the reason. Memory groups
# name macro clock pins, which the flow hangs on the register tree at that
# arrival. Register groups name flop clock pins and stay on the tree at the
# nominal arrival.
set clock_schedule {
    lane_bank_read clk_core {lane*.u_lane.u_bank.u_macro/rclk} 300
    "Hold at FF on the read address and enable from the multiplier's control register, and read data sooner into the adder's first stage. Costs 20 ps of setup on an address that comes straight from a register."

    lane_bank_write clk_core {lane*.u_lane.u_bank.u_macro/wclk} 300
    "Hold at FF on the write address, enable and data from the adder's result register. The write data has the near-empty cycle from E4 to E5 to pay the setup."

    lane_bank_inputs clk_core {lane*.u_mul.control_out*/CLK lane*.u_lane.address*/CLK lane*.u_lane.update_valid*/CLK lane*.u_lane.u_adder.sum*/CLK} 320
    "Reference for the banks' offset."

    lane_loop clk_core {lane*.u_lane.product_e0*/CLK lane*.u_lane.fresh_e0*/CLK lane*.u_lane.u_adder.stage*/CLK} 320
    "Full stages of adder logic in each cycle of the loop."

    fifo_write clk_core {link*.u_fifo.u_ram.u_macro/wclk} 300
    "Hold at FF on the write data from the copy registers beside the FIFOs, whose path to the pins is short."

    fifo_read clk_link {link*.u_fifo.u_ram.u_macro/rclk} 300
    "Read data sooner into the link port's output register after the macro."

    child_write clk_link {u_child.u_ram.u_macro/wclk} 300
    "Hold at FF on the write data and address from the receive arbiter."

    child_read clk_core {u_child.u_ram.u_macro/rclk} 300
    "Read data sooner into the combine's adder input."
}
