// ----------------------------------------------------------------------------
// m28_committed_fe.svh : FE bit 15 clear at every capture
// ----------------------------------------------------------------------------

    // Assumption, proved by a28_capture_in_range
    always @* begin
        if (cfg_capture) assume (!cfg_fe[15]);
    end
