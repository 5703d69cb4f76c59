# abstract of the placed lane for the top's floorplan
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
