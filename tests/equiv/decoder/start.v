// Equal start for the decoder miter
module decoder_equiv;

  wire trigger;

  // Inputs of the miter are left open and made free in every step
  miter u_miter (
    .trigger (trigger)
  );

  // Start both copies from one state, whatever it is
  always @* begin
    if ($initstate) begin
      assume (!trigger);
    end
  end

endmodule
