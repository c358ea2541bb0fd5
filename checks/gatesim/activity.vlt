// Settings for the activity runs

// Keep the macro models' variables public
// Tracing the forked read expiry of these models stops release 5.046 of the
// simulator with an internal error in V3Localize, which leaves public variables alone.
`verilator_config
public_flat_rw -module "fakeram_256x128" -var "*"
public_flat_rw -module "fakeram_256x64" -var "*"
public_flat_rw -module "fakeram7_256x32" -var "*"
public_flat_rw -module "fakeram7_64x256" -var "*"
