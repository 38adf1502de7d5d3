// ----------------------------------------------------------------------------
// m27_block_start.svh : the pulse differs only after a reset
// ----------------------------------------------------------------------------

    always @* begin
        assert (reset_before || (original.u_desc_unit.block_start_pulse == mutant.u_desc_unit.block_start_pulse));
    end
