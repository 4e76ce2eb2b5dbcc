run,level,stage,netlist,die_um,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,record,note
head-place-placeholder,head,place,placeholder 32 lanes,173.88,29.9,0.0,,10 edges over adjusted capacity,,16266,54.5,head-place-placeholder.rst,
engine-place-placeholder-1,engine,place,placeholder,766.58,-271.9,-1954.3,68.5,486 edges over adjusted capacity,,243716,81.9,engine-place-placeholder.rst,
engine-place-placeholder-2,engine,place,placeholder,766.58,-217.8,-1529.0,50.1,356 edges over adjusted capacity,,243658,81.9,engine-place-placeholder.rst,
head-place-synth1-174,head,place,first synthesis 32 lanes,173.88,-71.9,-1492.5,17.4,263 edges over adjusted capacity,,23589,79.0,head-place-size.rst,
head-place-synth1-210,head,place,first synthesis 32 lanes,209.52,-20.0,-267.7,20.7,48 edges over adjusted capacity,,23634,54.4,head-place-size.rst,
head-place-synth2-210,head,place,second synthesis 32 lanes,209.52,-72.8,-1569.0,28.8,5 edges over adjusted capacity,,23665,54.5,head-place-size.rst,
engine-place-synth1-u,engine,place,first synthesis,766.58,-501.1,-100289.0,26.3,12% of the die over capacity (up to 463%),,246704,82.9,engine-place-synth.rst,
engine-place-synth1,engine,place,first synthesis,766.58,-247.1,-1609.1,17.4,25 edges over adjusted capacity,,245391,82.4,engine-place-synth.rst,
head-place-synth2-174,head,place,second synthesis 32 lanes,173.88,-25.7,-274.4,17.1,26 edges over adjusted capacity,,23643,79.2,head-place-size.rst,
head-place-synth2-210b,head,place,second synthesis 32 lanes,209.52,-73.2,-1567.5,28.3,none over adjusted capacity,,23665,54.5,head-place-size.rst,
head-place-synth3-174,head,place,third synthesis 16 lanes,173.88,-67.8,-1964.4,19.4,20 edges over adjusted capacity,,20880,69.9,head-place-size.rst,
head-place-synth3-198,head,place,third synthesis 16 lanes,197.64,-50.9,-464.9,21.8,1 edge over adjusted capacity,,20903,54.1,head-place-size.rst,
head-ir-estimate-198,head,place (drop estimate),third synthesis 16 lanes,197.64,,,,,,20903,54.1,head-ir-estimate.rst,drop VDD 1.49% VSS 1.80%; SRAMs in the corridors 5.9 mV; worst at clock gates before the tree
engine-place-synth1-862,engine,place,"first synthesis, heads of 197.64 um",861.84,-289.0,-1956.5,17.7,26 edges over adjusted capacity,,316134,84.2,engine-place-synth.rst,heads at the 16-lane size
