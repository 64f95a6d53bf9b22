// 16-point carrier table for wipe-off and tone mixing
module carrier_table (
  input  logic        [3:0] index,
  output logic signed [3:0] cos_value,
  output logic signed [3:0] sin_value
);

  always_comb begin
    case (index)
      4'd0:    {cos_value, sin_value} = {4'sd7, 4'sd1};
      4'd1:    {cos_value, sin_value} = {4'sd6, 4'sd4};
      4'd2:    {cos_value, sin_value} = {4'sd4, 4'sd6};
      4'd3:    {cos_value, sin_value} = {4'sd1, 4'sd7};
      4'd4:    {cos_value, sin_value} = {-4'sd1, 4'sd7};
      4'd5:    {cos_value, sin_value} = {-4'sd4, 4'sd6};
      4'd6:    {cos_value, sin_value} = {-4'sd6, 4'sd4};
      4'd7:    {cos_value, sin_value} = {-4'sd7, 4'sd1};
      4'd8:    {cos_value, sin_value} = {-4'sd7, -4'sd1};
      4'd9:    {cos_value, sin_value} = {-4'sd6, -4'sd4};
      4'd10:   {cos_value, sin_value} = {-4'sd4, -4'sd6};
      4'd11:   {cos_value, sin_value} = {-4'sd1, -4'sd7};
      4'd12:   {cos_value, sin_value} = {4'sd1, -4'sd7};
      4'd13:   {cos_value, sin_value} = {4'sd4, -4'sd6};
      4'd14:   {cos_value, sin_value} = {4'sd6, -4'sd4};
      default: {cos_value, sin_value} = {4'sd7, -4'sd1};
    endcase
  end

endmodule
