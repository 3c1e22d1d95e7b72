// ADC sample source

`timescale 1ns / 1ps

module adc_source
  import helmsman_pkg::*, helmsman_model_pkg::*;
(
  input  logic       adc_clk,
  output logic [5:0] adc_data
);

  // Output delay after each edge, inside the 5 ns window
  real launch_delay = 2.0;

  peer_signal peers[$];
  random_source noise;
  real noise_sigma = 0.0;
  longint sample;
  logic [5:0] next_i;
  logic [5:0] next_q;

  initial begin
    adc_data = '0;
    sample = 0;
    noise = new(64'd77);
  end

  function void add_peer(peer_signal signal);
    peers.push_back(signal);
  endfunction

  function void clear_peers();
    peers.delete();
  endfunction

  function void reseed(longint seed);
    noise = new(seed);
  endfunction

  // Sum every peer for one sample
  function void compute(longint number);
    real in_phase;
    real quadrature;
    real peer_i;
    real peer_q;
    in_phase = 0.0;
    quadrature = 0.0;
    foreach (peers[k]) begin
      peers[k].value(real'(number), peer_i, peer_q);
      in_phase += peer_i;
      quadrature += peer_q;
    end
    if (noise_sigma > 0.0) begin
      in_phase += noise_sigma * noise.gaussian();
      quadrature += noise_sigma * noise.gaussian();
    end
    next_i = adc_code(in_phase);
    next_q = adc_code(quadrature);
  endfunction

  // Sample n is I at rising edge n and Q at the falling edge before it.
  // The count changes at the edge itself, so other blocks read it later.
  always @(posedge adc_clk) begin
    sample = sample + 1;
    compute(sample + 1);
    #(launch_delay);
    adc_data = next_q;
  end

  always @(negedge adc_clk) begin
    #(launch_delay);
    adc_data = next_i;
  end

endmodule
