// Proof hints for width_y_lane2
// The mutant reloads the Y width on every packer clock, so after a reset it
// can differ from the design's until the next start. It is read only at the
// first setup step and in the first header word, and the lane holds the
// bounds from start until busy falls, so both copies agree whenever it is read.
always @(*) begin
    assert (!u_design.setup[0] || (u_mutant.width_y == u_design.width_y));

    // First header word still to go
    if (u_design.header_left && !u_design.header_second) begin
        assert (u_mutant.width_y == u_design.width_y);
        if (reset_seen && u_design.busy) begin
            assert (u_design.width_y == u_design.length_y[4:0]);
        end
    end
end
