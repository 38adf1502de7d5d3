// ----------------------------------------------------------------------------
// m31_record_prepared.svh : no record offered right after a reset
// ----------------------------------------------------------------------------

    // Assumption, proved by a31_no_record_after_reset
    always @* begin
        if (reset_before) assume (!rep_valid);
    end

    always @* begin
        assert (reset_before || (original.u_row_tracker.record_prepared == mutant.u_row_tracker.record_prepared));
    end
