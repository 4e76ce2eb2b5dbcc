// Head netlist left empty, since the engine holds no head
module mla_head;
endmodule
