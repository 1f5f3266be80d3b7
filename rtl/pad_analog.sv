module pad_analog (
  inout wire pad
);

  (* keep *)
  sg13g2_IOPadAnalog u_cell (
    .pad(pad),
    .padres()
  );

endmodule
