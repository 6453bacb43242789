// Proof hints for triangle_flush_lane1
// The mutant's flag can stay set once the last pair has been read, so it
// sends further flush tokens behind the real one. Each reaches an empty
// funnel and changes nothing. These lemmas say so stage by stage.
wire triangle_tokens_differ = (u_mutant.triangle_flush != u_design.triangle_flush)
    || (u_mutant.triangle_read_valid != u_design.triangle_read_valid)
    || (u_mutant.triangle_record_valid != u_design.triangle_record_valid);
wire triangle_funnel_empty = (u_design.u_triangle_funnel.fill == 7'd0)
    && (u_design.u_triangle_funnel.count == 6'd0);
wire triangle_record_settled = (u_mutant.triangle_record_valid && u_design.triangle_record_flush)
    || (!u_mutant.triangle_record_valid && triangle_funnel_empty);

always @(*) begin
    // Only within a block, and only as extra tokens
    assert (!triangle_tokens_differ || u_design.busy);
    assert (!u_design.triangle_flush || u_mutant.triangle_flush);
    assert (!u_design.triangle_read_valid || u_mutant.triangle_read_valid);
    assert (!u_design.triangle_record_valid || u_mutant.triangle_record_valid);

    // Extra flag after the last read
    if (u_mutant.triangle_flush && !u_design.triangle_flush && !u_design.triangle_go) begin
        assert ((u_mutant.triangle_read_valid && u_design.triangle_read_flush)
            || (!u_mutant.triangle_read_valid && triangle_record_settled));
    end

    // Extra token in the read stage
    if (u_mutant.triangle_read_valid && !u_design.triangle_read_valid) begin
        assert (u_design.triangle_read_flush && !u_design.triangle_go && !u_design.triangle_flush);
        assert (triangle_record_settled);
    end

    // Extra token in front of the funnel
    if (u_mutant.triangle_record_valid && !u_design.triangle_record_valid) begin
        assert (u_design.triangle_record_flush && triangle_funnel_empty);
    end
end
